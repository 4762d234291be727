source flow/load.tcl
source flow/stitch.tcl
load_stage 6_pdn
read_constraints func
set_dont_use $flow_dont_use
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers 1]

# routability mode stays off: it inflates cells at the mouths of the macro channels and packs the rest
global_placement -density 0.55 -timing_driven

stitch_chains $scan_chain_clocks 40.0 $build_dir/7_gpl.chains

# scan enable, resets and long nets; the case analysis comes off meanwhile, or the repair would pass over
# scan_en and the test bypasses as constants
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
global_connect

save_stage 7_gpl
