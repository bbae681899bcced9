# CQM layout constraints of the 135 MHz speed grade: function clocks with
# scan_en and test_mode free

set core_period 7.40
set ctl_period 20.0
set hdr_budget 3.70
set pop_budget 2.60
set bklg_budget 2.98
set wire_bound 7.40
source [file join [file dirname [info script]] cqm_clocks.sdc]
source [file join [file dirname [info script]] cqm_ports.sdc]

# Synthesis and layout see the shift and reset-bypass paths as well as the
# function ones, so hold repair also covers the scan chains. The two test pins
# are static during a test: we clock them from core_clk only so that their
# trees count as constrained, keep those trees within one core period and cut
# their hold checks.
set_input_delay -clock core_clk 0.0 [get_ports {scan_en test_mode}]
set_max_delay $wire_bound -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# The queue macros are clocked ahead of their capture flops, on a branch that
# the clock-tree step builds (eco/grade_135_macro_clock.tcl). Until the tree
# exists, placement and its repairs see the planned offset as an ideal latency
# on the macros' clock pins; with the tree built, the propagated clock alone
# counts.
set queue_macro_clocks [get_pins {u_queue.g_macro[*].u_sram.u_macro/A_CLK}]
if {[info exists ::clock_tree_built]} {
  unset_clock_latency $queue_macro_clocks
} else {
  set_clock_latency -0.45 $queue_macro_clocks
}
