# Albatross-PCE top, revision B: limits from the specification (the base's,
# with revision B's ingress and egress budgets)
kind = "block"
kit = "asap7"
cells = 26000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_rec"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[limits]
ir_drop_pct = 2.0

# The SRAMs lie inside the partition, whose own sign-off takes each as 1.5 mW;
# every copy here draws that run's power.

[[goal]]
figure = "bench_beam_msps"
min = 50.0

# outline frozen at RTL freeze: 578.232 x 289.116 um
[[goal]]
figure = "die_area_um2"
min = 167170.0
max = 167180.0
