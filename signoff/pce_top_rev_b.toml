include = ["signoff/pce_top_rev_b.limits.toml", "signoff/pce_top_feed.toml"]
name = "pce_top_rev_b"
design = "design.json"
# The top reads six partitions flat in its layout checks, which take longer than the default time-outs allow.
patience = 4

[files]
synth = "build/pce_top/synth.v"
odb = "build/pce_top_rev_b/final.odb"
gds = "build/pce_top_rev_b/final.gds"

# The ECO starts from the routed base. Its clock tree and logic stay, and the recording exit keeps its edge and
# pin order; only the exit's pin shapes move. The pin order is judged over the whole south edge, where the base's
# exit (x 133.6 to 220.2 um) enclosed the test pins (x 192.3 to 195.0 um) between rec_out_data[178] and [179].
# Moved 40% of the edge east (x 358.8 to 444.4 um), the exit lies wholly east of them, so three pins have another
# neighbour: rec_out_valid (after scan_out[9], not the corner), rec_out_data[179] (after rec_out_data[178], not
# scan_out[9]) and scan_en (after the corner, not rec_out_data[178]). The bus keeps its order, and so do the test
# pins, which do not move. Run r16 shows the three changes as the check printed them.
[frozen]
start = "build/pce_top/final.odb"
keep = ["clock_tree", "logic", "outline", "pin_order"]
except = ["rec_out_valid", "rec_out_data[179]", "scan_en"]
reason = "the recording exit moves east past the test pins, which the base's exit enclosed; the bus and the test pins keep their own order"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "pce_beam"
lef = "build/pce_beam/views/pce_beam.lef"
gds = "build/pce_beam/final.gds"
lib = { slow = "build/pce_beam/views/pce_beam_slow.lib", fast = "build/pce_beam/views/pce_beam_fast.lib", typical = "build/pce_beam/views/pce_beam_typical.lib" }

[[mode]]
name = "func"
sdc = ["eco/pce_top_rev_b_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_top_shift.sdc"]

# Clocks, resets and test ports, which the specification gives no budget
[[timing.port]]
name = "*"
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# The flow swaps every flop for its scan twin and stitches the chains, which
# the RTL leaves open (scan_out tied low); functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

# The two resets are asynchronous at the ports and enter only the first stage
# of their three-stage synchronizers (interface specification, section Reset).
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_first.u_first_stage"]
reason = "clk_core reset, synchronized in three stages before it reaches any logic"

[[crossing]]
scheme = "reset"
from = ["rst_rec_n"]
to = ["u_rec_reset_sync.u_first.u_first_stage"]
reason = "clk_rec reset, synchronized in three stages before it reaches the recording stages"
