# pce_top8 settings: the six-beam top's, by stage, with these changes
source flow/pce_top.tcl

# floorplan: four columns of the frozen partition; the outline follows from the channels, not from W = 2H
set channel_width 5.65
