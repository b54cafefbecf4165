source flow/openroad.tcl

# The kit's technology file with absolute LEF paths, the partition's abstract among them: KLayout counts relative
# ones from the DEF's folder, and a GDS streamed with LEFs it could not find loses its vias with only a warning.
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_files ""
foreach lef [concat [list $tech_lef] $cell_lefs $block_lefs] {
  append lef_files "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $lef_files technology
set stream [open $out/final.lyt w]
puts -nonewline $stream $technology
close $stream

# The routed DEF merged with the cells' layouts and the partition's own GDS by the platform's script
set block_gds build/$block_master/final.gds
if {![file exists $block_gds]} {
  error "no partition GDS at $block_gds"
}
set gds_files {}
foreach flavour {R L SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
lappend gds_files $block_gds
# The kit has no layout of the SRAM, which the partition's GDS holds as an empty cell, a black box to the decks.
set env(GDS_ALLOW_EMPTY) $macro_master
exec klayout -zz -rd design_name=$design -rd in_def=$out/final.def -rd in_files=[join $gds_files] -rd seal_file= \
  -rd out_file=$out/final.gds -rd tech_file=$out/final.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
  >$out/gds_merge.log 2>@1

# Every LEF must have been found and every cell but the SRAM must have its layout. The DEF's units against the
# technology file's finer database unit give a warning too, and the reader scales them. The routing blockages
# along the partitions' edges (purpose BLK) have no GDS layer and are rightly left out.
set log [open $out/gds_merge.log]
foreach line [split [read $log] \n] {
  if {[regexp -nocase {warning|error} $line] && ![string match "*Matches GDS_ALLOW_EMPTY*" $line]
      && ![string match "*DEF UNITS does not match reader DBU*" $line]
      && ![string match "*No mapping for layer 'M7', purpose 'BLK'*" $line]} {
    error "GDS merge: $line"
  }
}
close $log
