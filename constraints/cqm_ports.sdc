# Ports, derates and exceptions shared by every mode and speed grade

# Port budgets and the bound on asynchronous wires, in ns. A speed grade's
# mode files set their own before they read this file; the values here are
# those of the 115 MHz grade.
foreach {budget value} {hdr_budget 4.35 pop_budget 3.05 bklg_budget 3.50 wire_bound 8.70} {
  if {![info exists $budget]} {
    set $budget $value
  }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_fanout 8 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports hdr_tready]

# Port delays count from the mean clock arrival at the registers, which is the
# clock edge itself until the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctl_outside [at_mean_arrival ctl_clk]

# header stream from the LAN bridge
set hdr_inputs [get_ports {hdr_tvalid hdr_tdata[*] hdr_tkeep[*] hdr_tlast hdr_tuser[*]}]
set_input_delay {*}$core_outside -max $hdr_budget $hdr_inputs
set_input_delay {*}$core_outside -min 0.0 $hdr_inputs
set_output_delay {*}$core_outside -max $hdr_budget [get_ports hdr_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports hdr_tready]

# pop port to the burst builder
set pop_inputs [get_ports {pop_req_valid pop_req_flow[*] pop_rel_ready}]
set pop_outputs [get_ports {pop_req_ready pop_rsp_* pop_rel_valid pop_rel_handle[*] pop_rel_cause[*]}]
set_input_delay {*}$core_outside -max $pop_budget $pop_inputs
set_input_delay {*}$core_outside -min 0.0 $pop_inputs
set_output_delay {*}$core_outside -max $pop_budget $pop_outputs
set_output_delay {*}$core_outside -min 0.0 $pop_outputs

# backlog bus to the request generator
set_output_delay {*}$core_outside -max $bklg_budget [get_ports bklg_bytes[*]]
set_output_delay {*}$core_outside -min 0.0 [get_ports bklg_bytes[*]]

# register port on the control clock
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$ctl_outside -max 9.0 $reg_inputs
set_input_delay {*}$ctl_outside -min 0.0 $reg_inputs
set_output_delay {*}$ctl_outside -max 9.0 $reg_outputs
set_output_delay {*}$ctl_outside -min 0.0 $reg_outputs

# Scan pins get the budget of the functional port on the same clock: chains 0
# to 6 run on core_clk like the header stream, chain 7 on ctl_clk like the
# register port.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $hdr_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $hdr_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ctl_outside -max 9.0 [get_ports scan_in[7]]
set_input_delay {*}$ctl_outside -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$ctl_outside -max 9.0 [get_ports scan_out[7]]
set_output_delay {*}$ctl_outside -min 0.0 [get_ports scan_out[7]]

# Both resets assert asynchronously and are released through two-flop
# synchronizers, so their pins have no clock. We bound the wire from each pin
# to one core period and leave hold to the synchronizers.
set_max_delay $wire_bound -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]

# The register bridge hands address, data and request levels from ctl_clk to
# core_clk and the acknowledge and read data back, each level through a
# two-flop synchronizer and the data held stable until the handshake ends.
# Only the wire delay of a crossing matters, so we bound it to one core period
# and cut the hold check, which has no meaning between unrelated clocks.
set_max_delay $wire_bound -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks core_clk]
set_max_delay $wire_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctl_clk]
