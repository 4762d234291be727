source flow/load.tcl
source flow/route.tcl
source flow/report_timing.tcl
source flow/report_clocks.tcl
load_stage 12_eco
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers 1]

# Diodes on the nets that the ECO stage's clean route leaves over the antenna ratio. Every placed cell is locked
# while the repair places them, so that the diodes take free sites only and the wires around the cells stay; a
# round with the cells free moved them and left 97 router violations. A round runs only on a clean route, and a
# route that a round leaves with violations is dropped for the ECO stage's database, since a clean route is worth
# more at sign-off than the antennas.
set violations 0
for {set round 1} {$round <= 3 && $violations == 0} {incr round} {
  set nets [check_antennas]
  puts "antenna round $round: $nets nets over the ratio"
  if {$nets == 0} break
  remove_fillers
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst isFixed]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  repair_antennas $antenna_diode -iterations 3 -ratio_margin 10
  foreach inst $locked { $inst setPlacementStatus PLACED }
  filler_placement $fill_cells
  global_connect
  check_placement
  set violations [route 13_antenna.round$round 8]
  set violations [route_on 13_antenna.round$round $violations 2 8]
}
if {$violations} {
  puts "antenna: $violations router violations left, so the ECO stage's database is kept"
  file copy -force $build_dir/12_eco.odb $build_dir/13_antenna.odb
  exit
}
check_antennas -report_file $build_dir/13_antenna.antenna.rpt
if {![design_is_routed]} { error "unrouted nets remain" }

save_stage 13_antenna

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/13_antenna.spef
read_corner_spef $build_dir/13_antenna.spef
report_groups $build_dir/13_antenna.timing.rpt
report_hold $build_dir/13_antenna.timing.rpt
set file [open $build_dir/13_antenna.timing.rpt a]
puts $file "\nslew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
close $file
