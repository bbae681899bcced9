# Last repairs on the routed layout, against its extracted wires

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set work [expr {[info exists ::env(OBJECTS_DIR)] ? $::env(OBJECTS_DIR) : "."}]

# Parasitics of each corner as sign-off extracts them: the vias of the
# technology LEF, and 12 % more capacitance at the slow corner, 12 % less at
# the fast one.
proc read_extraction {rules work} {
  foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $work/eco_nominal.spef
  set nominal [open $work/eco_nominal.spef]
  set text [read $nominal]
  close $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $work/eco_$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
    read_spef -corner $corner $work/eco_$corner.spef
  }
}

read_extraction $rules $work
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repairs in the gaps that the fill cells leave, against the extracted wires.
# The decap cells stay: they were placed before the detailed route, and the
# router has wired round them. A repaired net is routed anew and can come out
# longer than its estimate, so a round that leaves slew or capacitance misses
# is followed by another with a wider margin.
proc eco_round {work round margin} {
  set fillers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(CQM_FILL_CELLS)} {
      odb::dbInst_destroy $inst
      incr fillers
    }
  }
  utl::info FLW 930 "Round $round: took out $fillers fill cells, margin $margin %."
  global_route -start_incremental
  hold_port_buffers
  repair_design -cap_margin $margin -slew_margin $margin
  repair_timing -setup_margin 0.05 -hold_margin 0.05 -hold_missed_only
  free_port_buffers
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $work/eco_route_drc_$round.rpt
  filler_placement $::env(CQM_FILL_CELLS)
  global_connect
}

proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

source [file join [file dirname [info script]] port_buffers.tcl]
foreach {round margin} {1 5 2 10 3 15} {
  eco_round $work $round $margin
  read_extraction $rules $work
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set misses [electrical_misses]
  utl::info FLW 931 "Round $round leaves $misses slew and capacitance misses."
  if {$misses == 0} {
    break
  }
}
check_port_buffers
