# After the tree: SRAM clocks on the register tree, constraints again, repair

set block [ord::get_db_block]
set fanout_limit 8

# the net on a flop's clock pin
proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  error "[$net getName] has no driver"
}

# SRAM clock pins. Each goes onto the leaf net, among those that clock the
# macro's capture flops, whose buffer is nearest the clock pin and still has a
# load to spare under the fanout limit, so the macro sees the clock when its
# capture flops do.
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm A_CLK]
  lassign [lrange [$clock_pin getAvgXY] 1 2] pin_x pin_y

  set leaves {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        dict set leaves [[clock_net [$load getInst]] getName] 1
      }
    }
  }

  set best ""
  foreach leaf [dict keys $leaves] {
    set net [$block findNet $leaf]
    if {[sink_count $net] >= $fanout_limit} {
      continue
    }
    lassign [driver_xy $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "no leaf net of the capture flops of $name has a load to spare"
  }
  set net [lindex $best 1]
  $clock_pin connect $net
  utl::info FLW 911 [format "%s/A_CLK on %s, %.0f um from its buffer" $name [$net getName] \
    [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
}

# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives, so the constraints are read again now.
set ::clock_tree_built 1
source $::env(CQM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners, then legal places for the new cells
source [file join [file dirname [info script]] port_buffers.tcl]
hold_port_buffers
repair_timing_helper
free_port_buffers
detailed_placement
check_placement -verbose
