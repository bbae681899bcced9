# Timing of the changed connections at one corner. Before routing: the start
# layout's extraction for every net that the change leaves alone, placement
# estimates for the touched ones. After routing: the extraction of the
# patched layout, which covers every net.

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
set conditions [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C} $corner]
set sram_conditions [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C} $corner]
read_liberty $kit/lib/sg13g2_stdcell_${corner}_${conditions}.lib
read_liberty $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_${corner}_${sram_conditions}.lib
read_liberty $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_${corner}_${sram_conditions}.lib
read_db $::env(ODB)

source $::env(CQM_ROOT)/flow/route_rc.tcl
estimate_parasitics -placement
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

set report $::env(REPORT)
close [open $report w]
set selections [list \
  "from pop_rel_ready" [list -from [get_ports pop_rel_ready]] \
  "through the transfer gate" [list -through [get_pins $::env(TRANSFER_GATE)]] \
  "to pop_rel_valid" [list -to [get_ports pop_rel_valid]] \
  "through the REG_ID gate" [list -through [get_pins $::env(ID_GATE)]]]
foreach check {max min} {
  report_worst_slack -$check -digits 3 >> $report
  foreach {label selection} $selections {
    set channel [open $report a]
    puts $channel "\n== $label, $check"
    close $channel
    report_checks {*}$selection -path_delay $check -group_path_count 1 -fields {cap slew fanout} -digits 3 >> $report
  }
}
