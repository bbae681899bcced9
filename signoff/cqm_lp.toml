# Sign-off of the base revision with the two-step rule read: the release-1.1
# RTL with eco/low_power.patch, laid out again in full at 115 MHz by
# eco/low_power.mk in a patched copy of the tree in build/lp
include = ["signoff/cqm_lp.limits.toml", "signoff/cqm_power.toml"]
design = "designs/cqm_lp.json"

[files]
synth = "build/lp/flow/synth/cqm.v"
def = "build/lp/flow/final.def"
gds = "build/lp/flow/final.gds"

# The chip takes the lower-power block without changing its floorplan: pins,
# their order and the outline stay as the base layout has them.
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the two-step rule read keeps the base revision's outline and pins"

# function and scan shift, each with its own case analysis
[[mode]]
name = "func"
sdc = ["constraints/cqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqm_shift.sdc"]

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
# the functional port on the same clock, half the core period.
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
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[rebuilt]]
committed = "signoff/cqm_power.toml"
built = "build/lp/flow/power_sources.toml"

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

# A lone frame is queued 3 cycles later than in the base revision, where the
# queues run sees it 77 cycles after its last beat.
[[goal]]
figure = "bench_lone_frame_cycles"
min = 80
max = 80

# The faults of the base level, planted in this level's copy of the RTL: the
# release channel of release 1.0, and the register crossing one control edge
# longer and one shorter, must each fail the bench.
[[fault]]
name = "release_1_0_channel"
build = "patch -p1 -s -d build/lp/src < eco/release_1_0.patch"
fails = "bench"

[[fault]]
name = "ack_late"
build = "patch -p1 -s -d build/lp/src < tests/faults/ack_late.patch"
fails = "bench"

[[fault]]
name = "ack_early"
build = "patch -p1 -s -d build/lp/src < tests/faults/ack_early.patch"
fails = "bench"

# Three broken copies of the two-step read must fail the comparison with the
# release-1.1 RTL: a commit that writes all four macros in step A's slot, a
# merge that takes the primary flow in its own result cycle, and pass control
# that drops a result after a long stall behind the policer.
[[fault]]
name = "lp_commit_step_a"
build = "patch -p1 -s -d build/lp/src < tests/faults/lp_commit_step_a.patch"
command = "make --no-print-directory lp-compare-short"
says = "COMPARE FAIL"

[[fault]]
name = "lp_primary_flow_undelayed"
build = "patch -p1 -s -d build/lp/src < tests/faults/lp_primary_flow_undelayed.patch"
command = "make --no-print-directory lp-compare-short"
says = "COMPARE FAIL"

[[fault]]
name = "lp_result_after_stall"
build = "patch -p1 -s -d build/lp/src < tests/faults/lp_result_after_stall.patch"
command = "make --no-print-directory lp-compare-short"
says = "COMPARE FAIL"

# The edge copy of the core reset as it was before release 1.4.1, the
# synchronized reset ORed with its second flop, must fail the bench: a core
# reset that no edge sees low then never asserts it.
[[fault]]
name = "reset_copy_or"
build = "patch -p1 -s -d build/lp/src < tests/faults/reset_copy_or.patch"
fails = "bench"
