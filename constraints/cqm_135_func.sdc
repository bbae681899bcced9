# CQM function mode of the 135 MHz speed grade: core_clk at 135 MHz, ctl_clk
# at 50 MHz. Each port keeps its share of the core period.

set core_period 7.40
set ctl_period 20.0
set hdr_budget 3.70
set pop_budget 2.60
set bklg_budget 2.98
set wire_bound 7.40
source [file join [file dirname [info script]] cqm_clocks.sdc]

# Scan and test logic are idle in function: the flops take their D inputs and
# the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] cqm_ports.sdc]
