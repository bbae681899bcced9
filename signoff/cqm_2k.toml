# Sign-off of the 2,048-descriptor derivative: the release-1.1 RTL with
# eco/depth_2k.patch, laid out in its own outline at 115 MHz by
# eco/depth_2k.mk in a patched copy of the tree in build/2k
include = ["signoff/cqm_2k.limits.toml", "signoff/cqm_2k_power.toml"]
design = "designs/cqm_2k.json"

[files]
synth = "build/2k/flow/synth/cqm.v"
def = "build/2k/flow/final.def"
gds = "build/2k/flow/final.gds"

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
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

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
workload = "+test=workload +cases=build/2k/src/tests/cases"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[rebuilt]]
committed = "signoff/cqm_2k_power.toml"
built = "build/2k/flow/power_sources.toml"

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

# A lone frame is queued 77 cycles after its last beat, as in the base
# revision: 71 of classification and 6 in the policer and queue manager.
[[goal]]
figure = "bench_lone_frame_cycles"
min = 77
max = 77

# The faults of the base level, planted in this level's copy of the RTL: the
# release channel of release 1.0 (without its REG_ID line, which the
# derivative's package does not have), and the register crossing one control
# edge longer and one shorter, must each fail the bench.
[[fault]]
name = "release_1_0_channel"
build = "patch -p1 -s -d build/2k/src < tests/faults/d2k_release_1_0.patch"
fails = "bench"

[[fault]]
name = "ack_late"
build = "patch -p1 -s -d build/2k/src < tests/faults/ack_late.patch"
fails = "bench"

[[fault]]
name = "ack_early"
build = "patch -p1 -s -d build/2k/src < tests/faults/ack_early.patch"
fails = "bench"

# Four broken copies of the derivative must fail the comparison with the
# release-1.1 RTL: hdr_tready one cycle late after a core reset, a queue-limit
# release with cause 1 and pop responses one cycle late once a bank has used
# index 512, and REG_QCOUNT read one cycle late.
[[fault]]
name = "d2k_compare_hdr_tready"
build = "patch -p1 -s -d build/2k/src < tests/faults/d2k_compare_hdr_tready.patch"
command = "make --no-print-directory 2k-compare-short"
says = "runs differ"

[[fault]]
name = "d2k_compare_release_cause"
build = "patch -p1 -s -d build/2k/src < tests/faults/d2k_compare_release_cause.patch"
command = "make --no-print-directory 2k-compare-short"
says = "runs differ"

[[fault]]
name = "d2k_compare_pop_late"
build = "patch -p1 -s -d build/2k/src < tests/faults/d2k_compare_pop_late.patch"
command = "make --no-print-directory 2k-compare-short"
says = "runs differ"

[[fault]]
name = "d2k_compare_qcount_ack"
build = "patch -p1 -s -d build/2k/src < tests/faults/d2k_compare_qcount_ack.patch"
command = "make --no-print-directory 2k-compare-short"
says = "runs differ"

# The edge copy of the core reset as it was before release 1.4.1, the
# synchronized reset ORed with its second flop, must fail the bench: a core
# reset that no edge sees low then never asserts it.
[[fault]]
name = "reset_copy_or"
build = "patch -p1 -s -d build/2k/src < tests/faults/reset_copy_or.patch"
fails = "bench"
