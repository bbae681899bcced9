# Slow-corner paths of the derivative's queue macros on a placed or later
# stage, with the early clock branch that the read needs

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
source $kit/setRC.tcl
estimate_parasitics -placement

# sign-off's 5% on-chip variation
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set period [get_property [get_clocks core_clk] period]
set margin $::env(EARLY_CLOCK_MARGIN)
set report [open $::env(REPORT) w]

proc worst {from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {![llength $paths]} {
    error "no path from [llength $from] start points to [llength $to] end points"
  }
  return [lindex $paths 0]
}

proc line {report name path} {
  puts $report [format "  %-34s %7.3f ns  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# the capture flops of a macro's read data
proc captures {macro} {
  set flops {}
  foreach pin [get_pins $macro/A_DOUT*] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[get_property $load lib_pin_name] eq "D"} {
        lappend flops [get_cells -of_objects $load]
      }
    }
  }
  return $flops
}

# queue macros by name, brackets escaped for the timer's queries
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    lappend macros [string map {[ \\[ ] \\]} [$inst getName]]
  }
}
set macros [lsort $macros]
if {[llength $macros] != 2} {
  error "[llength $macros] queue macros, not 2"
}
set inputs {A_ADDR* A_MEN A_WEN A_REN A_DIN* A_BM*}

# The read's need, from the timer's Liberty figures on the placed loads: the
# clock must reach the macro earlier than its capture flops by what the read
# lacks, plus the margin kept for the tree and the routes.
puts $report "Queue reads with an ideal clock at the slow corner, with 5 % OCV and the uncertainty of the constraints"
set offsets {}
foreach name $macros {
  set flops [captures $name]
  set read [worst [get_pins $name/A_CLK] $flops]
  set slack [get_property $read slack]
  set offset [expr {max(0.0, ceil(($margin - $slack) * 20.0) / 20.0)}]
  dict set offsets $name $offset
  puts $report [format "%s: read slack %+.3f ns over %d capture flops, so the early branch is %.2f ns (margin %.2f ns)" \
    $name $slack [llength $flops] $offset $margin]
  foreach pin $inputs {
    line $report "$pin before" [worst [all_registers] [get_pins $name/$pin]]
  }
}

# the same paths with each macro's clock pin that much earlier
foreach name $macros {
  set_clock_latency -max [expr {-[dict get $offsets $name]}] [get_pins $name/A_CLK]
  set_clock_latency -min [expr {-[dict get $offsets $name]}] [get_pins $name/A_CLK]
}
puts $report "\nWith the early branches"
foreach name $macros {
  puts $report "$name, clock [format %.2f [dict get $offsets $name]] ns early:"
  line $report "read" [worst [get_pins $name/A_CLK] [captures $name]]
  foreach pin $inputs {
    line $report $pin [worst [all_registers] [get_pins $name/$pin]]
  }
}

# the whole design with the early branches
puts $report ""
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set worst_slack [get_property $worst slack]
puts $report [format "worst setup slack %+.3f ns (%+.1f %% of the period), %s -> %s" $worst_slack \
  [expr {100.0 * $worst_slack / $period}] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
close $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3
foreach name $macros {
  report_checks -path_delay max -from [get_pins $name/A_CLK] -fields {fanout cap slew} -digits 3
  report_checks -path_delay max -to [get_pins "$name/A_ADDR* $name/A_MEN"] -fields {fanout cap slew} -digits 3
}
