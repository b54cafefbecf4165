# Revision B's nets that share their name with an instance get names of their own (NAME_net).
# Verilog keeps a module's nets and instances in one name space. The ECO stage (eco/rev_b.tcl) named the output
# net of each recording-exit repeater after the repeater, which the database allows; but the written netlist then
# declares both, and a netlist reader stops on it (sign-off's yosys: "Cannot add cell ... a signal with the same
# name"), and the parasitics written for such a net were not read back onto it: at the slow corner each repeater
# drove its input pin's 1.2 fF alone in place of about 23 fF with its wire, which hid 105 ps on the recording
# exit (rec_out_data[82]: +79.9 ps read, -24.7 ps with the wires). A net's name changes none of its wires, so the
# routed database is kept; naming the nets apart in the ECO stage itself would route revision B again.
# The procedure stops if a new name is taken or a clash is left.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      error "rev_b_names: $new, the new name of net $name, is taken"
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
    error "rev_b_names: $left nets still share their name with an instance"
  }
  puts "rev_b_names: $renamed nets that shared their name with an instance renamed to NAME_net, none left"
}

# The base's stage scripts read their database by read_db; revision B's stages read it with the names made apart.
rename read_db read_db_of_base_script
proc read_db {path} {
  read_db_of_base_script $path
  rename_clashing_nets
}
