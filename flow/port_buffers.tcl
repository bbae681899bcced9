# the pins on a net but antenna diodes'
proc logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Every data input port meets a buffer before any logic. Setup repair removes
# buffers, and can take out a port's own buffer and hang the port on a flop's
# pin, so that buffer is kept untouched while repairs run.

proc port_buffers {} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set loads [logic_loads $net]
    if {[llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
    }
  }
  return $buffers
}

proc hold_port_buffers {} {
  set ::cqm_port_buffers [port_buffers]
  if {[llength $::cqm_port_buffers] == 0} {
    error "no input port has a buffer of its own"
  }
  set_dont_touch [get_cells $::cqm_port_buffers]
  utl::info FLW 940 "Kept [llength $::cqm_port_buffers] port buffers out of the repairs."
}

proc free_port_buffers {} {
  unset_dont_touch [get_cells $::cqm_port_buffers]
}

# an input port that drives more than its buffer fails sign-off's port check
proc check_port_buffers {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set loads [logic_loads $net]
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [$master getName]]} {
      utl::warn FLW 941 "Input port [$bterm getName] drives [llength $loads] pins, the first on [$master getName]."
    }
  }
}
