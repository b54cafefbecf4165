# pce_top8 final stage: the hold swaps chosen on the ECO's extracted routes, then the six-beam top's final stage
source flow/openroad.tcl
rename read_db read_db_of_final
proc read_db {path} {
  global out
  read_db_of_final $path
  source $out/hold_swaps.tcl
  set block [ord::get_db_block]
  set db [ord::get_db]
  dict for {name master_name} $hold_swaps {
    set plain [string map {\\ {}} $name]
    set inst NULL
    foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
      if {$inst eq "NULL"} {
        set inst [$block findInst $candidate]
      }
    }
    if {$inst eq "NULL"} {
      error "final: no instance $name"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
      error "final: $master_name is not the layout of $name"
    }
    $inst swapMaster $master
  }
  set report [open $out/hold_swaps.rpt w]
  puts $report "hold swaps on the new route's extraction: [dict size $hold_swaps] cells slower; endpoints still short of 0 ps:\
    [llength $hold_swaps_left] ([join $hold_swaps_left {, }]); with the swaps, $hold_swaps_worst"
  close $report
}
source flow/top_final.tcl
