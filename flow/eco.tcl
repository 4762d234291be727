source flow/load.tcl
source flow/report_timing.tcl
source flow/report_clocks.tcl
load_stage 11_drt
set ::clock_tree_built 1
read_constraints func
set_dont_use $flow_dont_use
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers 1]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0

# The Metal4 and Metal5 obstructions over the macros stay in the database from global routing.

# each cell's master, place and nets before the repair
set before [dict create]
foreach inst [[block] getInsts] {
  if {[string match *fill* [[$inst getMaster] getName]]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [[$iterm getNet] getName] }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# repair on the extracted parasitics of the route, with scan_en free as in the earlier stages
# The parasitics are the ones the detailed-route stage extracted: extraction in this session left diagonal
# patches on pin wires that the router then refused (DRT-1010).
read_spef $build_dir/11_drt.spef
remove_fillers
report_groups $build_dir/12_eco.before.rpt
report_hold $build_dir/12_eco.before.rpt
global_route -start_incremental
free_scan_enable
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
puts "rebuffer chains removed: [remove_rebuffer_chains]"
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
hold_scan_enable

# Only new and resized cells move: every cell that kept its master and place is locked while they are legalized,
# so that the route around it stays.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst isFixed]} continue
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# The router keeps the wires of every net whose pins stayed, so the nets of each new, resized, moved or removed
# cell lose theirs and are routed again.
set touched [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    dict unset before $name
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
dict for {name entry} $before {
  foreach net_name [lindex $entry 2] { dict set touched $net_name 1 }
}
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [[block] findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental -congestion_report_file $build_dir/12_eco.congestion.rpt

filler_placement $fill_cells
global_connect
check_placement
# The router's first pass routes the touched nets; the passes after it work on all violations left, so they are
# capped as in the detailed-route stage.
set route_args [list -output_drc $build_dir/12_eco.drc.rpt -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_args -droute_end_iter 3

# One round of antenna repair on the routed nets, with fill out around it. The detailed-route stage repairs
# antennas only on a clean route, so this round is the one that a route with violations left gets.
if {[check_antennas]} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 3 -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  check_placement
  detailed_route {*}$route_args -droute_end_iter 3
}
check_antennas -report_file $build_dir/12_eco.antenna.rpt
if {![design_is_routed]} { error "unrouted nets remain" }

save_stage 12_eco

# the timer sees extracted parasitics only once they are read back from SPEF; without that it takes wires as
# having none
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/12_eco.spef
read_spef $build_dir/12_eco.spef
report_groups $build_dir/12_eco.timing.rpt
report_hold $build_dir/12_eco.timing.rpt
report_clock_arrivals $build_dir/12_eco.clocks.rpt
report_gate_groups $build_dir/12_eco.gates.rpt
