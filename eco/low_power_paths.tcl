# Slow-corner paths of the two-step rule read on a placed or routed stage

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
source $kit/setRC.tcl
estimate_parasitics -placement

# sign-off's 5% on-chip variation
set_timing_derate -late 1.05
set_timing_derate -early 0.95

proc flops {pattern} {
  return [get_cells -hierarchical -filter "is_sequential == 1" $pattern]
}

proc macro_pins {macros pin} {
  set pins {}
  foreach bank {0 1 2} {
    foreach macro $macros {
      lappend pins {*}[get_pins -quiet u_bank$bank.u_sram$macro.u_macro/$pin]
    }
  }
  return $pins
}

# name, start points, end points
set stages [list \
  [list "step A, capture flops to alive masks and read requests" \
    [flops u_bank*.capture_a*] [flops {u_match.g_bank*.alive* u_match.g_bank*.read*_stage*}]] \
  [list "read requests to the enables of macros 0 and 1" \
    [flops u_match.g_bank*.read*_stage*] [macro_pins {0 1} A_MEN]] \
  [list "delayed row to the addresses of macros 0 and 1" \
    [flops u_pass.bank_row_b*] [macro_pins {0 1} A_ADDR*]] \
  [list "step B, capture flops to comparator results" \
    [flops {u_bank*.capture0* u_bank*.capture1*}] [flops u_match.hit*]] \
  [list "step-B copy of the held keys to comparator results" \
    [flops u_pass.held_key_b*] [flops u_match.hit*]] \
  [list "write bus to the macros' data" \
    [all_registers] [macro_pins {0 1 2 3} A_DIN*]] \
  [list "step A's row and read enable, as in release 1.1" \
    [flops {u_pass.bank_row* u_pass.bank_rd_en*}] [macro_pins {2 3} {A_MEN A_ADDR*}]] \
]

set report [open $::env(REPORT) w]
set missing 0
foreach stage $stages {
  lassign $stage name from to
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts $report [format "%-58s no path: %d start points, %d end points" $name [llength $from] [llength $to]]
    incr missing
    continue
  }
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%-58s no path" $name]
    incr missing
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-58s %7.3f ns  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# the full paths, for the record
foreach stage $stages {
  lassign $stage name from to
  if {[llength $from] && [llength $to]} {
    puts "== $name"
    report_checks -path_delay max -from $from -to $to -fields {fanout cap slew} -digits 3
  }
}

if {$missing} {
  puts "ERROR: $missing stages have no path"
  exit 1
}
