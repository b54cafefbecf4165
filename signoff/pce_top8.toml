include = ["signoff/pce_top8.limits.toml", "signoff/pce_top8_feed.toml"]
design = "designs/pce_top8.json"
# The top reads eight partitions flat in its layout checks, which take longer than the default time-outs allow.
patience = 4

[files]
synth = "build/pce_top8/synth.v"
odb = "build/pce_top8/final.odb"
gds = "build/pce_top8/final.gds"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "pce_beam"
lef = "build/pce_beam/views/pce_beam.lef"
gds = "build/pce_beam/final.gds"
lib = { slow = "build/pce_beam/views/pce_beam_slow.lib", fast = "build/pce_beam/views/pce_beam_fast.lib", typical = "build/pce_beam/views/pce_beam_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pce_top_func.sdc"]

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
