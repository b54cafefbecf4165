# Not in the build: a stage of the held-clock route of revision B, which make route-rev-b runs at commit 1ad8758 and
# which did not close (runs/r19 record).
# Revision B's second half of the post-route ECO: the base's (flow/top_eco.tcl, the swaps of eco_edits.tcl), on
# the repaired routes (repaired.odb, eco/rev_b.mk) in place of the base's route.odb.
source flow/openroad.tcl
source eco/rev_b_repaired.tcl
source flow/top_eco.tcl
