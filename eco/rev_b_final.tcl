# Revision B's final stage: the base's final stage (flow/top_final.tcl) on the post-route ECO's database, with the
# nets that share their name with an instance named apart first (eco/rev_b_names.tcl gives the reason).
source flow/openroad.tcl
source eco/rev_b_names.tcl
source flow/top_final.tcl
