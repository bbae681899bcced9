# Sign-off of the peak-rate revision, built by eco/peak.mk from a patched copy
# of the tree in build/peak
include = ["signoff/cqm_peak.limits.toml", "signoff/cqm_power.toml"]
design = "designs/cqm_peak.json"

[files]
synth = "build/peak/flow/synth/cqm.v"
def = "build/peak/flow/final.def"
gds = "build/peak/flow/final.gds"

# The drop is a full re-run inside the base outline, so pins, their order
# and the outline must stay as the base layout has them.
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the peak-rate revision keeps the base revision's outline and pins"

# function and scan shift, each with its own case analysis
[[mode]]
name = "func"
sdc = ["build/peak/src/constraints/cqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/peak/src/constraints/cqm_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches eight chains after placement; the RTL ties the scan outputs low"

# register bridge: three levels through two-flop synchronizers, payload held
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ctl_req*", "u_bridge.core_ack*", "u_bridge.core_busy*"]
reason = "request, acknowledge and busy levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_we*", "u_bridge.hold_addr*", "u_bridge.hold_wdata*", "u_bridge.core_rdata*"]
reason = "held until the handshake ends; loaded on the other side only when the synchronized request or acknowledge arrives"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through cqm_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the resets"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by the tester for the whole of a test"

# The specification gives no budget for the scan pins: they take the budget of
# the functional port on the same clock.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

# In shift the functional ports keep the pop port's budget, the tightest of the
# specification's function budgets.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.05]
output_ns = [0.0, 3.05]

# power from the sustained workload, over the steady stream only
[power]
workload = "+test=workload +cases=build/peak/src/tests/cases"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# pop targets of the specification, printed by the queues run
[[goal]]
figure = "bench_pop_latency_cycles"
max = 5

[[goal]]
figure = "bench_pop_spacing_cycles"
max = 2

[[goal]]
figure = "bench_release_spacing_cycles"
max = 1

# A lone frame is queued 77 cycles after its last beat: 71 of classification
# and 6 in the policer and queue manager.
[[goal]]
figure = "bench_lone_frame_cycles"
min = 77
max = 77

# The edge copy of the core reset as it was before release 1.4.1, the
# synchronized reset ORed with its second flop, must fail the bench: a core
# reset that no edge sees low then never asserts it.
[[fault]]
name = "reset_copy_or"
build = "patch -p1 -s -d build/peak/src < tests/faults/reset_copy_or.patch"
fails = "bench"
