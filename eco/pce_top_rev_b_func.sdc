# pce_top revision B, functional mode (ps, fF)
source constraints/pce_top_func.sdc

# Revision B's floorplan moves the beamformer and the plot extractor further off, so the ingress and egress
# budgets tighten. The recording bus keeps its budget; only its south exit moves.
set_input_delay {*}$core_outside -max 458 $ingress_inputs
set_output_delay {*}$core_outside -max 458 [get_ports in_ready]
set_input_delay {*}$core_outside -max 417 [get_ports out_ready]
set_output_delay {*}$core_outside -max 417 $egress_outputs
