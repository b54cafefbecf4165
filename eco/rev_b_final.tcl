# Revision B's final stage: the base's final stage (flow/top_final.tcl) on the post-route ECO's database, after the
# nets that share their name with an instance are given names of their own.
# Verilog keeps a module's nets and instances in one name space. The ECO stage (eco/rev_b.tcl) named the output
# net of each recording-exit repeater after the repeater, which the database allows, so the written netlist
# declared both and sign-off's netlist reader stopped on it ("Cannot add cell ... a signal with the same name").
# A net's name changes none of its wires, so the routed database is kept; naming the nets apart in the ECO stage
# itself would route revision B again. The stage stops if any clash is left.
source flow/openroad.tcl
rename read_db read_db_of_base_script
proc read_db {path} {
  read_db_of_base_script $path
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      error "rev_b_final: $new, the new name of net $name, is taken"
    }
    $net rename $new
    incr renamed
  }
  set left 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      incr left
    }
  }
  if {$left > 0} {
    error "rev_b_final: $left nets still share their name with an instance"
  }
  puts "rev_b_final: $renamed nets that shared their name with an instance renamed to NAME_net, none left"
}
source flow/top_final.tcl
