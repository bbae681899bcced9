# Release 1.1, base revision: connection changes on the release-1.0 layout
#
# Every edit names the connection that it expects to find, so the script stops
# on any other start. No cell is added, moved or resized. The only new gates
# are spare cells, whose inputs were tied low.

read_db $::env(START_ODB)
set block [ord::get_db_block]

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst == "NULL"} {
    utl::error ECO 1 "No instance $inst_name."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    utl::error ECO 2 "No pin $pin on $inst_name."
  }
  return $iterm
}

# Moves a pin from the net it is on, which must be old_net, to new_net, which is
# made when it does not exist yet. Both nets are recorded as touched.
proc move_pin {inst_name pin old_net new_net} {
  global touched moves
  set block [ord::get_db_block]
  set iterm [find_iterm $inst_name $pin]
  set net [$iterm getNet]
  set found [expr {$net == "NULL" ? "-" : [$net getName]}]
  if {$found ne $old_net} {
    utl::error ECO 3 "$inst_name/$pin is on $found, not on $old_net."
  }
  set target [$block findNet $new_net]
  if {$target == "NULL"} {
    set target [odb::dbNet_create $block $new_net]
    $target setSigType SIGNAL
  }
  if {$net != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $target
  dict set touched $old_net 1
  dict set touched $new_net 1
  lappend moves [list $inst_name $pin $old_net $new_net]
}

set touched [dict create]
set moves {}

# Release channel. The transfer gate reads the offer's own valid and the port's
# ready in the same cycle, in place of the two registered copies, and the
# offer is cleared only when the FIFO is left empty. The valid is taken from
# the output port's net, since the flop's own net climbs to Metal4.
set ready_tap $::env(READY_TAP)
move_pin u_queue._14035_ A u_queue.u_release.ready_q $ready_tap
move_pin u_queue._14035_ B u_queue.u_release.offered_q pop_rel_valid
move_pin u_queue._18692_ A net7014 u_queue._07264_

# REG_ID metal revision, bit 4: the read-back term of bit 4 that reaches the
# NAND4 on input C is gated with the select of an own read of REG_ID, held
# inverted on u_regs._1060_, so that reading REG_ID drives bit 4 high. A spare
# NAND2 and inverter of the group beside that select make the gated term. They
# leave the dont-touch set, which bars any change of connection.
set group $::env(ID_SPARE_GROUP)
foreach name [list ${group}_nand_0 ${group}_inv_0] {
  [$block findInst $name] setDoNotTouch 0
}
move_pin ${group}_nand_0 A ${group}_tie_0_low u_regs._0812_
move_pin ${group}_nand_0 B ${group}_tie_0_low u_regs._1060_
move_pin ${group}_nand_0 Y - eco_id_term_n
move_pin ${group}_inv_0 A ${group}_tie_0_low eco_id_term_n
move_pin ${group}_inv_0 Y - eco_id_term
move_pin u_regs._3849_ C u_regs._0812_ eco_id_term

# Touched nets: the wires of each are taken out here or trimmed later, and
# the list goes to the routing step.
dict unset touched -
set report [open $::env(NETS_OUT) w]
foreach move $moves {
  puts $report "move [join $move { }]"
}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  puts -nonewline $report "net $name"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    puts -nonewline $report " [$inst getName]/[[$iterm getMTerm] getName]"
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        $transform apply $rect
        puts -nonewline $report ":[[$box getTechLayer] getName],[$rect xMin],[$rect yMin],[$rect xMax],[$rect yMax]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    puts -nonewline $report " PIN/[$bterm getName]"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts -nonewline $report ":[[$box getTechLayer] getName],[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
      }
    }
  }
  puts $report ""
}
close $report

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
