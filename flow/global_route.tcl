source flow/load.tcl
source flow/report_timing.tcl
source flow/report_clocks.tcl
source flow/macro_diodes.tcl
# after placement a diode counts within a wider reach, as in the ECO stage
set macro_diode_reach 120.0
set gate_diode_reach 60.0
load_stage 9_cts
set ::clock_tree_built 1
read_constraints func
set_dont_use $flow_dont_use

# More of Metal2 and Metal3 is held back, where the cells' pins crowd them. The layers above keep their whole
# capacity: wires that cross a macro row go over it on TopMetal1, and even a 15% cut there sent clock nets
# around the macros, 4 ns late.
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers 1]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0

# Over each macro, Metal4 holds only the macro's own obstructions and its upright supply pins, with 0.26 um slits
# between them that no wire fits with its spacing, but that both routers took for tracks: with only a global-route
# adjustment there, the detailed router left about 2,000 Metal4 shorts with the supplies over the south macro
# rows. Metal5 over a macro carries the straps that cross those supplies, two of 2.2 um in every 20 um, and wires
# that ran between them over the south inner row left most of the violations after eight passes (1,517 of them).
# A routing obstruction over each whole macro on Metal4 and Metal5 closes both for both routers, so that wires
# cross a macro row only on TopMetal1 and run along it in the channels and the band; the final stage takes the
# obstructions out again.
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach macro [macro_insts] {
  set box [$macro getBBox]
  odb::dbObstruction_create [block] $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  odb::dbObstruction_create [block] $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# an overflow stops the flow here, before detailed routing
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build_dir/10_grt.congestion.rpt -verbose

# Slew and capacitance are repaired with a margin, since the detailed route runs longer than the global one
# and sign-off extracts it at the slow corner's RC extreme.
# timing on the routes, with scan_en free so that the shift paths keep their hold repair
estimate_parasitics -global_routing
report_groups $build_dir/10_grt.before_repair.rpt
free_scan_enable
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -repair_tns 100
# The repair's rebuffer chains stay, since removing them with global routes loaded can stop the program in the
# global router's removeNet (signal 11, from dbNet::mergeNet).
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
global_route -start_incremental
place_macro_diodes
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/10_grt.congestion_repair.rpt

# Diodes and layer jumpers on long nets, placed and routed by the repair itself. A jumper can lengthen a net,
# so slew and timing are repaired once more after it.
repair_antennas $antenna_diode -iterations 5 -ratio_margin 10
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
place_macro_diodes
detailed_placement
# The last incremental route can end in congestion where a full route of the same placement has none, so the
# nets are routed once more from scratch, and an overflow there stops the flow.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/10_grt.congestion_antenna.rpt
global_route -congestion_iterations 30 -congestion_report_file $build_dir/10_grt.congestion_final.rpt
hold_scan_enable
global_connect
check_placement
check_antennas -report_file $build_dir/10_grt.antenna.rpt

save_stage 10_grt

estimate_parasitics -global_routing
report_groups $build_dir/10_grt.timing.rpt
report_hold $build_dir/10_grt.timing.rpt
report_clock_arrivals $build_dir/10_grt.clocks.rpt
report_gate_groups $build_dir/10_grt.gates.rpt
