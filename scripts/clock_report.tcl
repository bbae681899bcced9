# Clock insertion delay and skew of both clocks at one corner, held to a limit

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 3.0}]
set conditions [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C} $corner]
set sram_conditions [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C} $corner]

read_liberty $kit/lib/sg13g2_stdcell_${corner}_${conditions}.lib
read_liberty $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_${corner}_${sram_conditions}.lib
read_liberty $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_${corner}_${sram_conditions}.lib

# The layout tool reads its own database, OpenROAD a DEF.
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  read_lef $kit/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
  read_lef $kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_def $::env(DEF)
}
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics: a SPEF of the routed layout, or estimates from the global
# routes or the placement.
source [file join [file dirname [info script]] .. flow route_rc.tcl]
switch -- $::env(PARASITICS) {
  placement {estimate_parasitics -placement}
  global_routing {estimate_parasitics -global_routing}
  default {read_spef $::env(PARASITICS)}
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Latencies at the rising clock edge, with the derates: the insertion delay is
# the latest late arrival at a flop, the skew the spread of the flops'
# arrivals midway between early and late.
set report [open $::env(REPORT) a]
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early {}
  set late {}
  set middle {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    # clock gates, and the SRAMs, which have lines of their own below
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]] || [string match */A_CLK [get_full_name $pin]]} {
      continue
    }
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    lappend early $low
    lappend late $high
    lappend middle [expr {($low + $high) / 2}]
  }
  # each SRAM clock pin against the capture flops of its read data, with the
  # worst setup and hold slack of the reads at this corner
  set sram_offsets {}
  set sram_lines {}
  foreach pin [get_pins -quiet */A_CLK] {
    if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
      continue
    }
    set macro [get_property [get_cells -of_objects $pin] full_name]
    set captures {}
    set setup {}
    set hold {}
    foreach data [get_pins -quiet $macro/A_DOUT*] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $data] -filter "direction == input"] {
        set flop [get_property [get_cells -of_objects $load] full_name]
        foreach clock_pin [get_pins -quiet $flop/CLK] {
          lappend captures [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
          lappend setup [get_property $load slack_max]
          lappend hold [get_property $load slack_min]
        }
      }
    }
    if {[llength $captures]} {
      set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      lappend sram_offsets [expr {$arrival - [mean $captures]}]
      # the macro's own inputs: enables, and address and data
      set enables {}
      foreach enable [get_pins -quiet [list $macro/A_MEN $macro/A_WEN $macro/A_REN]] {
        lappend enables [get_property $enable slack_max]
      }
      set inputs {}
      foreach input [get_pins -quiet [list $macro/A_ADDR* $macro/A_DIN*]] {
        lappend inputs [get_property $input slack_max]
      }
      lappend sram_lines [format "  %-40s clock %.3f ns, capture flops %.3f ns, offset %+.3f ns, read setup %+.3f ns, hold %+.3f ns; setup of enables %+.3f ns, address and data %+.3f ns" \
        $macro $arrival [mean $captures] [expr {$arrival - [mean $captures]}] \
        [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold] \
        [tcl::mathfunc::min {*}$enables] [tcl::mathfunc::min {*}$inputs]]
    }
  }
  set insertion [tcl::mathfunc::max {*}$late]
  set average [mean $middle]
  set line [format "%-8s %-5s registers %5d  insertion %.3f ns  earliest %.3f ns  mean %.3f ns  skew %.3f ns" \
    $name $corner [llength $middle] $insertion [tcl::mathfunc::min {*}$early] $average \
    [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]
  if {[llength $sram_offsets]} {
    append line [format "  SRAM clock pins %d, %+.3f to %+.3f ns from their capture flops" [llength $sram_offsets] \
      [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets]]
  }
  if {$insertion > $limit} {
    append line [format "  FAIL: over %.2f ns" $limit]
    incr failed
  }
  puts $report $line
  puts $line
  foreach sram_line $sram_lines {
    puts $report $sram_line
    puts $sram_line
  }
}
close $report

if {$failed} {
  error "clock insertion delay over $limit ns at the $corner corner"
}
