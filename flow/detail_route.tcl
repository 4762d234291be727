source flow/load.tcl
source flow/report_timing.tcl
source flow/report_clocks.tcl
load_stage 10_grt
set ::clock_tree_built 1
read_constraints func

# Plain fill goes in before the router, which then routes around it. Decap cells are left out, because they
# break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement

# The router's passes are capped, so that a database that does not route clean still reaches the final stage and
# sign-off with its violations counted there; the report after each pass shows where they lie. Past the eighth
# pass the count hardly falls while each pass takes longer (217 violations after pass 8, and pass 9 ran for 8
# minutes), and the ECO stage's passes go on with what is left.
set route_passes 8
set antenna_route_passes 4
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers 1]
set route_args [list -output_drc $build_dir/11_drt.drc.rpt -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_args -droute_end_iter $route_passes

# the violations that the router left, from its last report
proc route_violations {} {
  global build_dir
  set file [open $build_dir/11_drt.drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
set violations [route_violations]
puts "detailed route: $violations violations after $route_passes passes"

# Diodes need room, so fill comes out around each further round of antenna repair. A route that is not clean
# gets no round, since the passes that follow a repair cannot clean it either; sign-off then counts both.
for {set round 0} {$round < 2 && $violations == 0 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 3 -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  check_placement
  detailed_route {*}$route_args -droute_end_iter $antenna_route_passes
  set violations [route_violations]
}
check_antennas -report_file $build_dir/11_drt.antenna.rpt
if {![design_is_routed]} { error "unrouted nets remain" }

save_stage 11_drt

# the timer sees extracted parasitics only once they are read back from SPEF; without that it takes wires as
# having none
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/11_drt.spef
read_spef $build_dir/11_drt.spef
report_groups $build_dir/11_drt.timing.rpt
report_hold $build_dir/11_drt.timing.rpt
