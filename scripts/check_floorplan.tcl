# Floorplan and scan targets, held on a placed DEF. Run by openroad from the
# project root, with DEF, SDC and SYNTH_NETLIST in the environment.

set failures 0
proc judge {ok what} {
  global failures
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

# views and design
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $kit/lef/$macro.lef
  read_liberty $kit/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $::env(DEF)

# the floorplan geometry, with the flow's settings
source flow/geometry.tcl
set to_um [expr {1.0 / $dbu}]
set tech [$db getTech]

# Constraints: every endpoint constrained, and every name in them found.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::found_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [found_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
if {[info exists ::env(AFTER_TREE)]} {
  puts "skip  no unconstrained endpoint or unclocked register: judged on the placed design; from the tree on, the spare flops stand unclocked by design"
} else {
  judge [check_setup -verbose -unconstrained_endpoints -no_clock] "no unconstrained endpoint or unclocked register ($::env(SDC))"
}
judge [expr {[llength $unmatched] == 0}] "every name in the constraints matches ([llength $unmatched] do not: [lrange $unmatched 0 4])"

# Macros: fourteen, inside the die and out of the notch, on the 5 nm grid, R0
# or MX, fixed, apart from each other.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
judge [expr {[llength $macros] == 14}] "14 macros ([llength $macros])"
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]
    && !([$box xMax] > $notch_x * $dbu && [$box yMax] > $notch_y * $dbu)}]
  set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
  set apart 1
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      set apart 0
    }
  }
  judge [expr {$inside && $on_grid && $fixed && $apart && [$inst getOrient] in {R0 MX}}] \
    "macro [$inst getName] legal ([$inst getOrient], [$inst getPlacementStatus], at [expr {[$box xMin] * $to_um}] [expr {[$box yMin] * $to_um}])"
}

# Supplies: every supply pin on its net, and both grids whole.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
judge [expr {$loose == 0}] "every supply pin connected ($loose open)"
foreach net {VDD VSS} {
  judge [expr {![catch {check_power_grid -net $net} message]}] "grid $net connected $message"
}

# Utilization by the plan's definition: standard cells over the L-shaped core
# less the macro footprints, for the scan netlist (the synthesized netlist with
# scan flops) at its target, and as placed.
set core_l_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [[$inst getBBox] getDX] * [[$inst getBBox] getDY] * $to_um * $to_um}]
}
set room [expr {$core_l_area - $macro_area}]
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set netlist [open $::env(SYNTH_NETLIST)]
set scan_area 0.0
set scan_cell_area [dict create]
foreach {line master name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\($} [read $netlist]] {
  if {[dict exists $scan_twin $master]} {
    set master [dict get $scan_twin $master]
  }
  set cell [$db findMaster $master]
  set area [expr {[$cell getWidth] * [$cell getHeight] * $to_um * $to_um}]
  set scan_area [expr {$scan_area + $area}]
  dict set scan_cell_area [string map {[ \\[ ] \\]} $name] $area
}
close $netlist
set placed_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set placed_area [expr {$placed_area + [[$inst getBBox] getDX] * [[$inst getBBox] getDY] * $to_um * $to_um}]
  }
}
set scan_utilization [expr {100.0 * $scan_area / $room}]
# The base revision fixes the outline at 51 %; the peak-rate drop fills the
# same outline to about 55 %.
set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 51.0}]
judge [expr {abs($scan_utilization - $target) <= 1.0}] [format "scan netlist utilization %.1f %% (%.0f um2 over %.0f um2), target %.0f %%" $scan_utilization $scan_area $room $target]
puts [format "      placed utilization %.1f %% (%.0f um2)" [expr {100.0 * $placed_area / $room}] $placed_area]

# Keep-outs: no cell or supply wire in the notch, no cell in a macro halo.
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set in_notch 0
set in_halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x * $dbu && [$box yMax] > $notch_y * $dbu} {
    incr in_notch
  }
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo
        && [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      incr in_halo
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire xMax] > $notch_x * $dbu && [$wire yMax] > $notch_y * $dbu} {
        incr in_notch
      }
    }
  }
}
judge [expr {$in_notch == 0}] "nothing in the notch ($in_notch)"
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= round($notch_x * $dbu) && [$box yMin] <= round($notch_y * $dbu)
      && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set open_layers [lmap layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {expr {$layer in $obstructed ? [continue] : $layer}}]
judge [expr {[llength $open_layers] == 0}] "notch obstructed for routing on Metal1 to TopMetal1 (open: $open_layers)"
judge [expr {$in_halo == 0}] "no cell in a macro halo ($in_halo)"

# Pins by interface, each on its edge: header west in the parser band, pop port
# on the notch west edge, backlog on the notch south edge, register port and
# the other clocks, resets and test pins south between banks 1 and 2, core_clk
# and core_rst_n at the inner corner.
proc edge_of {bterm} {
  upvar dbu dbu notch_x notch_x notch_y notch_y
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] == 0} {
    return west
  }
  if {[$box yMin] == 0} {
    return south
  }
  if {[$box xMax] == round($notch_x * $dbu) && [$box yMin] >= round($notch_y * $dbu)} {
    return notch_west
  }
  if {[$box yMax] == round($notch_y * $dbu) && [$box xMin] >= round($notch_x * $dbu)} {
    return notch_south
  }
  return elsewhere
}
set sides {
  hdr_* west pop_* notch_west core_clk notch_west core_rst_n notch_west bklg_* notch_south
  reg_* south ctl_clk south ctl_rst_n south test_mode south scan_en south scan_in* south scan_out* south
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getRoutingLevel]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set x [expr {[$box xMin] * $to_um}]
      set y [expr {[$box yMin] * $to_um}]
      set fits [expr {[edge_of $bterm] eq $side && $layer <= 5}]
      if {$side eq "west"} {
        set fits [expr {$fits && $y >= $parser_bottom && $y <= $parser_top}]
      }
      if {$side eq "south"} {
        set fits [expr {$fits && $x >= $west_column_right && $x <= $east_column_left}]
      }
      if {$name in {core_clk core_rst_n}} {
        set fits [expr {$fits && $y - $notch_y <= 20.0}]
      }
      if {!$fits} {
        lappend misplaced $name
      }
      break
    }
  }
}
judge [expr {[llength $misplaced] == 0}] "pins on their interface's edge ([llength $misplaced] not: [lrange $misplaced 0 5])"

# Scan chains: each from scan_in[i] through SCD and Q to scan_out[i], core_clk
# flops in all but the last, ctl_clk flops in the last, every scan flop in one
# chain, and none ending on a synchronizer's first stage. Repair may have put
# buffers and inverter pairs on the way.
proc loads_through {net} {
  global widest
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
        set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        lappend queue [list [$output getNet] [expr {$inverted + ($kind eq "inv")}]]
      } else {
        lappend found [list [[$iterm getMTerm] getName] $inst [expr {$inverted % 2}]]
      }
    }
    set widest [expr {max($widest, $loads)}]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] [expr {$inverted % 2}]]
      }
    }
  }
  return $found
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return none
}
set widest 0
set chains $::env(SCAN_CHAINS)
set chained [dict create]
for {set index 0} {$index < $chains} {incr index} {
  set clock [expr {$index < $chains - 1 ? "core_clk" : "ctl_clk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set whole 1
  while {1} {
    set next [lsearch -all -inline -index 0 [loads_through $net] SCD]
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] pin inst inverted
    dict incr chained [$inst getName]
    incr length
    set last [$inst getName]
    set whole [expr {$whole && !$inverted && [clock_port $inst] eq $clock}]
    set net [[$inst findITerm Q] getNet]
  }
  set ends [expr {[llength $next] == 0 && [lsearch -exact [loads_through $net] [list port "scan_out\[$index\]" 0]] >= 0}]
  judge [expr {$ends && $whole && $length > 0 && ![string match *stage1* $last]}] \
    "scan chain $index: $length flops on $clock, from scan_in to scan_out, last [string range $last 0 40]"
}
set scan_flops 0
set outside 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]] || [dict get $chained [$inst getName]] != 1} {
      incr outside
    }
  }
}
judge [expr {$outside == 0}] "every one of $scan_flops scan flops in exactly one chain ($outside not)"

# scan_en reaches every scan enable through a buffer tree of fanout 8 at most
set widest 0
set enables [lsearch -all -inline -index 0 [loads_through [[$block findBTerm scan_en] getNet]] SCE]
set inverted [llength [lsearch -all -inline -index 2 $enables 1]]
set all_enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} {
    incr all_enables
  }
}
judge [expr {[llength $enables] == $all_enables && $inverted == 0 && $widest <= 8}] \
  "scan_en tree reaches [llength $enables] of $all_enables scan enables, widest fanout $widest"

# Routing layers: signals up to Metal5, supplies up to TopMetal1, TopMetal2 never.
judge [expr {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] <= 5}] "flow routes signals up to $::env(MAX_ROUTING_LAYER)"
set too_high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] in {TopMetal2 TopVia2}} {
        incr too_high
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![[$net getSigType] in {POWER GROUND}]} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 5} {
        incr too_high
      }
    }
  }
}
judge [expr {$too_high == 0}] "no wire above its layer ($too_high)"

# Site densities: the scan netlist's cells placed in each site over the area of
# its rows, 65 % at most, and the same for all cells as placed.
proc row_area {rect} {
  upvar dbu dbu
  lassign [lmap value $rect {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}
dict for {site rects} $sites {
  set rows 0.0
  set cells 0.0
  set scan_cells 0.0
  foreach rect $rects {
    set rows [expr {$rows + [row_area $rect]}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 * $to_um}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 * $to_um}]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set cells [expr {$cells + double([$box getDX]) * [$box getDY] * $to_um * $to_um}]
        if {[dict exists $scan_cell_area [$inst getName]]} {
          set scan_cells [expr {$scan_cells + [dict get $scan_cell_area [$inst getName]]}]
        }
        break
      }
    }
  }
  set rows [expr {$rows * $to_um * $to_um}]
  set density [expr {100.0 * $scan_cells / $rows}]
  judge [expr {$density <= 65.0}] [format "%s site density %.1f %% on the scan netlist (%.1f %% as placed), budget 65 %%" $site $density [expr {100.0 * $cells / $rows}]]
}

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
