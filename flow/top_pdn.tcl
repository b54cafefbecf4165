source flow/openroad.tcl
read_db $out/floorplan.odb
set block [ord::get_db_block]

# well taps in the spine rows
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The spine's M6 straps are centred between the rows of partitions. At the partition's own phase a VSS strap ran
# 0.1 um below the upper row's pins and the M5 straps rose to it, which left about 40 of those pins without
# access (run r09). The offset counts from the core's origin to the first strap's centre.
set m6_strap_width 0.288
set m6_pair [expr {2 * $m6_strap_width + 0.096}]
set lower_top 0
set upper_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $block_master} continue
  if {[$inst getOrient] eq "MX"} {
    set lower_top [expr {max($lower_top, [[$inst getBBox] yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [[$inst getBBox] yMin])}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set spine [expr {($upper_bottom - $lower_top) / double($dbu)}]
set m6_pairs [expr {int(($spine - $m6_pair) / $strap_pitch) + 1}]
set m6_margin [expr {($spine - ($m6_pairs - 1) * $strap_pitch - $m6_pair) / 2}]
set m6_first [expr {($lower_top - [[$block getCoreArea] yMin]) / double($dbu) + $m6_margin + $m6_strap_width / 2}]
set m6_strap_offset [expr {fmod($m6_first, $strap_pitch)}]

# The spine repeats the partition's grid: M1 and M2 rails, M5 and M6 straps. M7 straps cross the whole die and
# are the top's supply pins, where the SoC's M8 lands. The deck wants 45 nm between V6 cuts, which pdngen's
# default arrays break, so the M6 to M7 vias take a wider cut pitch.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.096 -pitch $m7_strap_pitch \
  -offset $m7_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Partitions: the M7 straps land on their M6 supply pins. The grid takes no halo, because with one pdngen cut
# the spine's M5 straps short of their rails' vias and left the spine rails floating.
define_pdn_grid -name partition -macro -cells $block_master -orient {R0 MX} -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# every supply pin on its net, and each net whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
run_clean check_power_grid -net VDD
run_clean check_power_grid -net VSS

write_db $out/pdn.odb
