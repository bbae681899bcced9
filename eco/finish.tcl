# Database, netlist and antenna report of the patched layout, from its DEF

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

check_antennas -report_file $::env(ANTENNA_REPORT)
write_db $::env(ODB)

# the netlist without cells that have no signal pins (fill and decap)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
