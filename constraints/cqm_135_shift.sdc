# CQM scan shift mode of the 135 MHz speed grade: both clocks at 25 MHz from
# the tester, the ports at the grade's function budgets

set core_period 40.0
set ctl_period 40.0
set hdr_budget 3.70
set pop_budget 2.60
set bklg_budget 2.98
set wire_bound 7.40
source [file join [file dirname [info script]] cqm_clocks.sdc]

# Shift holds scan_en high, so every flop takes its scan input, and test_mode
# high, so the resets come straight from their pins and the SRAMs stay disabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] cqm_ports.sdc]
