source flow/load.tcl
load_stage 8_dpl
read_constraints func

# a trial global route of the placed design, to read congestion at the macro channels; nothing is saved
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers 1]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -verbose -allow_congestion -congestion_iterations 30 -congestion_report_file $build_dir/8_dpl.congestion.rpt

estimate_parasitics -global_routing
source flow/report_timing.tcl
report_groups $build_dir/8_dpl.grt_timing.rpt
