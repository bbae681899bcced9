# Routes of a metal-only change in a scratch design, in which every wire that
# must stay is special wiring and only the touched nets are left to route

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(SCRATCH_DEF)
set_thread_count $::env(THREADS)

# the shapes held as special wiring, layer by layer, for the run record
set block [ord::get_db_block]
set special_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr special_nets
  }
}
utl::info ECO 10 "$special_nets special nets, [expr {[llength [$block getNets]] - $special_nets}] nets to route."

# New wire goes on Metal1 to Metal3 only. Metal1 is needed as a routing layer
# too: the held Metal2 of a neighbouring net covers one of the gate pins that
# the change reconnects, and that pin can be left only on Metal1.
set_routing_layers -signal Metal1-Metal3
global_route -verbose
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
write_def $::env(ROUTED_DEF)
