# Top chain b must run from scan_in[b] through the four chains of partition b in turn, then a tail of the top's
# scan flops, to scan_out[b]; run in openroad.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

# What a net reaches through buffers and inverters: a list of {endpoint inversions}
proc reached {net inversions} {
  if {$net eq "NULL"} {
    return [list [list unconnected $inversions]]
  }
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list "port [$bterm getName]" $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
      lappend ends [list "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" $inversions]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend ends {*}[reached [$output getNet] [expr {$inversions + ($kind in {INV CKINV})}]]
      }
    }
  }
  return $ends
}

set beams {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
  }
  if {[[$inst getMaster] getName] eq "pce_beam"} {
    lappend beams [$inst getName]
  }
}
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {[llength $beams] == 0 || $ports != [llength $beams] + 4} {
  puts "FAIL scan_trace: [llength $beams] partitions and $ports scan inputs, partitions plus four expected"
  exit 1
}
if {[info exists ::env(CHECK_PARTITIONS)] && [llength $beams] != $::env(CHECK_PARTITIONS)} {
  puts "FAIL scan_trace: [llength $beams] partitions, $::env(CHECK_PARTITIONS) expected"
  exit 1
}

foreach name [lsort -dictionary $beams] {
  if {![regexp {\[(\d+)\\?\]$} $name -> beam]} {
    puts "FAIL scan_trace $name: no index in the instance name"
    incr failures
    continue
  }
  set inst [$block findInst $name]
  set name [string map {\\ {}} $name]

  # each hop: where it starts, and the one place that it must reach
  set hops [list [[$block findBTerm "scan_in\[$beam\]"] getNet] "$name/scan_in\[0\]"]
  for {set chain 0} {$chain < 3} {incr chain} {
    lappend hops [[$inst findITerm "scan_out\[$chain\]"] getNet] "$name/scan_in\[[expr {$chain + 1}]\]"
  }

  set problems {}
  foreach {net expected} $hops {
    set ends [reached $net 0]
    if {[llength $ends] != 1 || [lindex $ends 0 0] ne $expected || [lindex $ends 0 1] % 2} {
      lappend problems "toward $expected reaches [join [lmap end $ends {format "%s (%d inversions)" {*}$end}] {, }]"
    }
  }

  # from scan_out[3] through the tail of the top's scan flops, each SI to the next, to scan_out[b]
  set net [[$inst findITerm "scan_out\[3\]"] getNet]
  set tail 0
  while {1} {
    # A tail flop's QN also drives its functional loads; the chain goes on at the one scan input or port.
    set ends [lmap end [reached $net 0] {
      if {![regexp {^port |/SI$} [lindex $end 0]]} continue
      set end
    }]
    lassign [lindex $ends 0] end inversions
    if {[llength $ends] != 1 || $inversions % 2} {
      lappend problems "after $tail tail flops reaches [join [lmap end $ends {format "%s (%d inversions)" {*}$end}] {, }]"
      break
    }
    if {$end eq "port scan_out\[$beam\]"} break
    set flop_name [regsub {/SI$} $end {}]
    if {![string match */SI $end] || ![dict exists $scan_flops $flop_name] || [incr tail] > 64} {
      lappend problems "after $tail tail flops reaches $end"
      break
    }
    set net [[[dict get $scan_flops $flop_name] findITerm QN] getNet]
  }
  if {[llength $problems]} {
    puts "FAIL scan_trace chain $beam: [join $problems {; }]"
    incr failures
  } else {
    puts "PASS scan_trace chain $beam: scan_in\[$beam\], $name scan_in\[0\] to scan_out\[3\] in turn, $tail top flops, scan_out\[$beam\]"
  }
}

if {$failures} {
  exit 1
}
