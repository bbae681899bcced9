# Power and static drop of a routed layout on the workload's activity, typical corner.
# Run in OpenROAD, from the final DEF: the layout tool's own power report reads
# the scan flops' internal power far lower than OpenROAD's timer with the same
# activities and parasitics (runs/09_grade_135.rst).

foreach name {DEF SDC SPEF ACTIVITY SOURCES OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
foreach name {DEF SDC SPEF ACTIVITY SOURCES} {
  if {![file readable $::env($name)]} {
    puts "Error: $name $::env($name) cannot be read"
    exit 1
  }
}
file mkdir $::env(OUT)

# libraries and layout
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach library [lsort [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_typ_1p20V_25C.lib]] {
  read_liberty $library
}
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $platform_lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $platform_lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

# constraints and parasitics
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Activity of each net, in transitions per ns, which is the time unit that -density takes here
set activity [dict create]
set table [open $::env(ACTIVITY)]
gets $table
while {[gets $table line] >= 0} {
  dict set activity [lindex $line 0] [lrange $line 1 2]
}
close $table
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $activity $name]} {
    continue
  }
  lassign [dict get $activity $name] density duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
report_activity_annotation > $::env(OUT)/annotation.rpt

# Stop when too few pins take their activity from the table: names that match nothing would
# otherwise give a power from default activities. A pin set above has the origin 'user', and
# a pin of the clock network the origin 'clock' (the timer's own clock activity; the power
# came out the same with the clocks left undefined).
set annotated 0
set unannotated 0
foreach pin [get_pins -hierarchical *] {
  if {[lindex [get_property $pin activity] 2] in {user clock}} {
    incr annotated
  } else {
    incr unannotated
  }
}
set coverage [expr {$annotated == 0 ? 0.0 : 100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "activity: %d of %d pins annotated (%.1f %%)" $annotated [expr {$annotated + $unannotated}] $coverage]
if {$coverage < 95.0} {
  puts "Error: the activity covers only [format %.1f $coverage] % of the pins"
  exit 1
}

# power
report_power > $::env(OUT)/power.rpt
set power_watts [lindex [sta::design_power [sta::cmd_scene]] 3]
if {![string is double -strict $power_watts] || $power_watts <= 0.0} {
  puts "Error: no power computed"
  exit 1
}

# Grid resistances are the kit's: the flow's own layer RC settings are stored in the database
# and are several times higher on the lower metals.
set layer ""
foreach line [split [read [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.]+)} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer ne "NULL"} {
      $tech_layer setResistance $ohms
    }
  }
}

# Feed each supply net at its sources of the sign-off configuration, as squares of the
# TopMetal1 strap width. The ground net is solved at 0 V, so its worst voltage is its rise.
set supply_volts 1.2
set source_size 2.2
set sources_text [read [open $::env(SOURCES)]]
set results [open $::env(OUT)/figures.txt w]
puts $results [format "power_mw %.2f" [expr {$power_watts * 1e3}]]
puts $results [format "activity_coverage_pct %.1f" $coverage]
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  set vsrc [open $::env(OUT)/$net.vsrc w]
  set count 0
  foreach {all layer x y} [regexp -all -inline "\\\[\"(\\w+)\", (\[0-9.\]+), (\[0-9.\]+)\\\]" \
                             [lindex [regexp -inline "sources\\.$net = \\\[(.*?)\n\\\]" $sources_text] 1]] {
    puts $vsrc "$x, $y, $source_size, $volts"
    incr count
  }
  close $vsrc
  if {$count == 0} {
    puts "Error: no sources of $net in $::env(SOURCES)"
    exit 1
  }
  puts "$net: $count sources"

  analyze_power_grid -net $net -vsrc $::env(OUT)/$net.vsrc -voltage_file $::env(OUT)/$net.voltage.csv

  set worst 0.0
  set nodes 0
  set voltages [open $::env(OUT)/$net.voltage.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
    }
    incr nodes
  }
  close $voltages
  if {$nodes == 0} {
    puts "Error: no voltages of $net"
    exit 1
  }
  puts $results [format "%s_drop_mv %.3f" $net [expr {$worst * 1e3}]]
  puts $results [format "%s_drop_pct %.3f" $net [expr {100.0 * $worst / $supply_volts}]]
}
close $results

puts [read [open $::env(OUT)/figures.txt]]
