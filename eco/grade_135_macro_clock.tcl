# Early clock branch for the queue macros of the 135 MHz grade

set early_block [ord::get_db_block]
set early_db [ord::get_db]
set early_dbu [$early_block getDbUnitsPerMicron]
set early_master_name $::env(EARLY_CLOCK_MASTER)
# ns kept in hand for the routes still to come
set early_margin $::env(EARLY_CLOCK_MARGIN)
set early_fanout_limit 8

# the buffer and its output pin's name
proc early_buffer_master {length_um} {
  set name [expr {$length_um < 400 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
  return [[ord::get_db] findMaster $name]
}

# the driver instance of a net, or "" for a port or a net without one
proc early_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc early_inputs {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# the tree nets from a leaf net up to the root, each with its driver
proc early_taps {leaf} {
  set taps {}
  set net $leaf
  while {$net ne "NULL"} {
    set driver [early_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    lappend taps $net
    set net [[$driver findITerm A] getNet]
  }
  return $taps
}

# a buffer beside the tap's driver, from the tap to the branch, and the
# estimates of the wires again
proc early_hang {tap branch name length} {
  set block [ord::get_db_block]
  lassign [[early_driver $tap] getLocation] x y
  set buffer [odb::dbInst_create $block [early_buffer_master $length] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $branch
  estimate_parasitics -placement
  return $buffer
}

proc early_pin {inst pin} {
  return [get_pins "[$inst getName]/$pin"]
}

# worst setup and hold slack of the read data at the capture flops, and the
# capture flops' clock pins
proc early_captures {inst} {
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend flops [$load getInst]
      }
    }
  }
  return $flops
}

proc early_slacks {flops} {
  set setup {}
  set hold {}
  foreach flop $flops {
    set d [early_pin $flop D]
    lappend setup [get_property $d slack_max]
    lappend hold [get_property $d slack_min]
  }
  return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

proc early_capture_arrival {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [get_property [early_pin $flop CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $flops]}]
}

set early_count 0
foreach inst [$early_block getInsts] {
  if {[[$inst getMaster] getName] ne $early_master_name} {
    continue
  }
  set name [$inst getName]
  set clock_pin [$inst findITerm A_CLK]

  # the base tree hangs the macro on a leaf net of its capture flops
  set leaf [$clock_pin getNet]
  if {$leaf eq "NULL"} {
    error "$name/A_CLK has no clock net"
  }
  set flops [early_captures $inst]
  if {![llength $flops]} {
    error "$name has no capture flops on its read data"
  }

  # 1. the need, with the macro on its capture flops' leaf
  # A 512x64 read takes up to 7.1 ns at the slow corner, so with the capture
  # flops' setup and the uncertainty it fails at 7.40 ns unless the macro sees
  # the clock first. Its address and data pins have time to spare. The timer
  # gives the read's setup slack from the placed design's Liberty figures, and
  # the clock must arrive earlier by what that slack lacks, plus the margin.
  set leaf_arrival [get_property [early_pin $inst A_CLK] arrival_max_rise]
  lassign [early_slacks $flops] leaf_setup leaf_hold
  set capture [early_capture_arrival $flops]
  set target [expr {$leaf_arrival + $leaf_setup - $early_margin}]
  utl::info FLW 920 [format "%s: on leaf %s the clock arrives at %.3f ns, the capture flops at %.3f ns (mean); read setup slack %+.3f ns, so the clock must arrive by %.3f ns (margin %.2f ns), %.3f ns before the capture flops" \
    $name [$leaf getName] $leaf_arrival $capture $leaf_setup $target $early_margin [expr {$capture - $target}]]

  # 2. each tap above the leaf, up to the root
  # A trial buffer beside the tap's driver drives the macro's clock pin on a
  # net of its own, so the rest of the tree keeps its loads but for one buffer
  # input, and the arrival at the pin is timed. The figures of every tap are
  # printed.
  $clock_pin disconnect
  lassign [lrange [$clock_pin getAvgXY] 1 2] pin_x pin_y
  set branch [odb::dbNet_create $early_block "early_clock_$early_count"]
  $branch setSigType CLOCK
  $clock_pin connect $branch
  set results {}
  foreach tap [lrange [early_taps $leaf] 1 end] {
    if {[early_inputs $tap] >= $early_fanout_limit} {
      utl::info FLW 921 "$name: tap [$tap getName] has no load to spare"
      continue
    }
    lassign [[early_driver $tap] getLocation] x y
    set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($early_dbu)}]
    set buffer [early_hang $tap $branch "early_clock_buffer_$early_count" $length]
    set arrival [get_property [early_pin $inst A_CLK] arrival_max_rise]
    lassign [early_slacks $flops] setup hold
    utl::info FLW 922 [format "%s: tap %s, %.0f um away: clock at %.3f ns, %.3f ns before the capture flops; read setup %+.3f ns, hold %+.3f ns" \
      $name [$tap getName] $length $arrival [expr {$capture - $arrival}] $setup $hold]
    lappend results [list $tap $arrival $length]
    odb::dbInst_destroy $buffer
  }
  if {![llength $results]} {
    error "$name: no tap above leaf [$leaf getName] has a load to spare"
  }

  # 3. the latest tap that meets the target, else the earliest
  set meeting [lsort -real -index 1 -decreasing [lmap r $results {if {[lindex $r 1] <= $target} {set r} else continue}]]
  set chosen [expr {[llength $meeting] ? [lindex $meeting 0] : [lindex [lsort -real -index 1 $results] 0]}]
  lassign $chosen tap arrival length
  set buffer [early_hang $tap $branch "early_clock_buffer_$early_count" $length]
  set arrival [get_property [early_pin $inst A_CLK] arrival_max_rise]
  set capture [early_capture_arrival $flops]
  lassign [early_slacks $flops] setup hold
  utl::info FLW 923 [format "%s: early branch from %s through %s (%s): clock at %.3f ns, capture flops at %.3f ns, designed offset %.3f ns (target %.3f ns); read setup %+.3f ns, hold %+.3f ns" \
    $name [$tap getName] [$buffer getName] [[$buffer getMaster] getName] $arrival $capture [expr {$capture - $arrival}] \
    [expr {$capture - $target}] $setup $hold]
  if {![llength $meeting]} {
    utl::warn FLW 924 "$name: no tap meets the target; the earliest is kept"
  }
  incr early_count
}
if {!$early_count} {
  error "no instance of $early_master_name for an early clock branch"
}
# supply pins of the new buffers
global_connect
