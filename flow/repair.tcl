# Setup repair after the design repair, so that placement is judged on sized
# paths. The tree and the port budgets against it come later.

estimate_parasitics -placement
source [file join [file dirname [info script]] port_buffers.tcl]
hold_port_buffers
repair_timing -setup
free_port_buffers
