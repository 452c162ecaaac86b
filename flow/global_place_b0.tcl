source $::env(FLOW_SETUP_TCL)

puts "b0: [remap::hold_stitching_nets 0] nets around stitching buffers released after global placement"
