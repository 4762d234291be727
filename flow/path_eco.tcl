source flow/load.tcl
source flow/report_timing.tcl
source flow/report_clocks.tcl
source flow/clock_taps.tcl
source flow/route.tcl

# The ECO stage's procedures (sizing for the electrical limits, the cell snapshot, legalizing and unrouting only
# what changed), without its commands.
proc source_procs {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  set command ""
  set count 0
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]} {
      uplevel #0 $command
      incr count
    }
    set command ""
  }
  if {!$count} { error "no procedures in $file_name" }
}
source_procs flow/eco.tcl
source flow/macro_diodes.tcl
# after placement a diode counts within a wider reach, as in the ECO stage
set macro_diode_reach 120.0
set gate_diode_reach 60.0

load_stage 13_antenna
set ::clock_tree_built 1
read_constraints func
set_dont_use $flow_dont_use
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers 1]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0

# Setup misses left on the antenna stage's route, repaired path by path on its own extraction at sign-off's
# corners (the antenna stage's SPEF: extraction in this session would leave diagonal patches on pin wires that the
# router then refuses, DRT-1010). The ECO stage sizes for setup without new buffers, and repair_timing with
# buffers cannot rebuffer on extracted wires (RSZ-0075, runs/trial_fix_stage.patch), so on the layout of commit
# 9c0c31f the root gate's enable kept a nor4_2, which has no stronger cell, driving 74 fF at 1.03 ns of slew.
# For each endpoint under the margin, in turn, the worst path's data stage with the largest output slew is
# mended, and the path is timed again after each edit: a combinational cell gets the next stronger cell of its
# family, and one without a stronger cell, if its slew is at least path_buffer_slew, gets a buffer beside its
# output pin, which then drives the long wire. A sizing that does not raise the endpoint's slack by at least
# path_min_gain is taken back: on the layout of commit 9c0c31f an a21o_1 sized for a predicted 42 ps came out
# 117 ps slower once its nets were routed again and diodes were put on its input net. Flip-flops and latches are
# left alone, since a faster clock-to-output takes hold margin from the scan paths, which this stage does not
# time; so are the hold repair's delay cells and the clock tree.
set path_margin 0.1
set path_edits_per_endpoint 16
set path_buffer_slew 0.4
set path_min_gain 0.05
set path_buffer sg13g2_buf_4
set path_buffers 0
set eco_buffer sg13g2_buf_8
# the ECO stage's buffers keep their names: new ones are numbered on from them
set eco_buffers 0
foreach inst [[block] getInsts] {
  if {[regexp {^eco_drive_(\d+)$} [$inst getName] -> number] && $number > $eco_buffers} { set eco_buffers $number }
}

# a cell that launches the path: a macro, a flip-flop, a latch or a clock gate
proc launching_cell {master} {
  if {![string match sg13g2_* $master]} { return 1 }
  return [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} $master]
}

# the worst path's data stages that may be mended, each as its output pin, cell, master and slew
proc worst_path {endpoint} {
  set ends [find_timing_paths -to $endpoint -path_delay max -corner slow -sort_by_slack]
  if {![llength $ends]} { return "" }
  set end [lindex $ends 0]
  set stages {}
  # the path's pins run from the endpoint back to the clock source; the data stages end at the launching cell
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[launching_cell $master]} break
    if {[regexp {^sg13g2_(dlygate|sighold)} $master]} continue
    lappend stages [list $pin $inst $master [get_property $pin slew_max]]
  }
  return [list [get_property $end slack] $stages]
}

proc endpoint_slack {endpoint} {
  set ends [find_timing_paths -to $endpoint -path_delay max -corner slow -sort_by_slack]
  return [get_property [lindex $ends 0] slack]
}

# a buffer beside a driver's output pin; the command appends a number to the names given
proc buffer_beside_output {pin} {
  global path_buffer
  set net [get_nets -of_objects $pin]
  set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
  lassign [beside_pin [sta::sta_to_db_pin $pin]] x y
  incr ::path_buffers
  insert_buffer -buffer_cell $path_buffer -net $net -location [list [microns $x] [microns $y]] \
    -buffer_name path_buffer_$::path_buffers -net_name path_buffer_net_$::path_buffers
  # The command keeps the driver's net on the loads and gives the driver a new one to the buffer. Both get wires
  # estimated from their pins' places, since the extracted wire stays with the loads' net and the driver keeps
  # the extraction's reduced load until its own net is estimated.
  foreach wire [list [get_nets -of_objects $pin] [get_nets -of_objects $load]] { est::estimate_parasitic_net $wire }
}

proc repair_endpoint {endpoint} {
  global path_margin path_edits_per_endpoint path_buffer_slew path_min_gain
  set tried [dict create]
  set name [get_full_name $endpoint]
  for {set edit 1} {$edit <= $path_edits_per_endpoint} {incr edit} {
    lassign [worst_path $endpoint] slack stages
    if {$slack eq "" || $slack >= $path_margin} break
    set best ""
    foreach stage [lsort -real -decreasing -index 3 $stages] {
      if {[dict exists $tried [get_full_name [lindex $stage 0]]]} continue
      set best $stage
      break
    }
    if {$best eq ""} break
    lassign $best pin inst master slew
    set pin_name [get_full_name $pin]
    dict set tried $pin_name 1
    set stronger [stronger_cell $master]
    if {$stronger ne ""} {
      replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
      set after [endpoint_slack $endpoint]
      if {$after < $slack + $path_min_gain} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        puts [format "path: %s at %.3f ns: %s to %s gave %.3f ns, taken back" $name $slack $pin_name $stronger $after]
        continue
      }
      # a sized cell may take a further step in a later edit
      dict unset tried $pin_name
      puts [format "path: %s at %.3f ns: %s (slew %.3f) sized to %s, %.3f ns" $name $slack $pin_name $slew $stronger $after]
    } elseif {$slew >= $path_buffer_slew} {
      buffer_beside_output $pin
      puts [format "path: %s at %.3f ns: a buffer beside %s (%s, slew %.3f), %.3f ns with its wires estimated" $name \
        $slack $pin_name $master $slew [endpoint_slack $endpoint]]
    }
  }
}

# Each output port is driven by a buffer beside it, so that the wire from the logic ends inside the block and the
# port sees one known drive. An output whose driver is not a buffer within port_buffer_reach of the port gets a
# path_buffer at the port, which then drives the port alone: the driver's other loads (the scan chain's next
# flop, logic) go back to the driver's side.
set port_buffer_reach 50.0
set port_buffers 0
proc buffer_output_ports {} {
  global path_buffer port_buffer_reach
  set master [[ord::get_db] findMaster $path_buffer]
  set core [[block] getCoreArea]
  set added 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} continue
    set driver_master [[[$driver getInst] getMaster] getName]
    lassign [point_of $driver] dx dy
    if {[string match sg13g2_buf_* $driver_master] && abs($dx - $px) + abs($dy - $py) <= [dbu $port_buffer_reach]} {
      continue
    }
    # beside the port, inside the core; legalization takes it to the nearest free site
    set x [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set name port_buffer_[incr ::port_buffers]
    # the command gives the driver a new net to the buffer and keeps the port's net, with every load, behind it
    insert_buffer -buffer_cell $path_buffer -net [get_nets [$net getName]] \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    # the command appends a number to the names given: the buffer is the port net's new driver
    set net [$bterm getNet]
    set buffer ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] } }
    if {$buffer eq "" || ![string match ${name}* [$buffer getName]]} { error "no buffer at [$bterm getName]" }
    set inner [[$buffer findITerm A] getNet]
    set moved 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $inner
      incr moved
    }
    foreach pin {A X} { est::estimate_parasitic_net [get_nets -of_objects [get_pins [$buffer getName]/$pin]] }
    puts "port: [$buffer getName] beside [$bterm getName], driven before by [[$driver getInst] getName]\
      ($driver_master), $moved other loads kept on the driver's side"
    incr added
  }
  return $added
}

proc repair_paths {} {
  global path_margin
  # the endpoints are kept as pins, which stay valid across the edits, while the paths do not
  set endpoints {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $path_margin] {
    lappend endpoints [[$end path] pin]
  }
  puts "path: [llength $endpoints] endpoints under $path_margin ns"
  foreach endpoint $endpoints { repair_endpoint $endpoint }
}

read_corner_spef $build_dir/13_antenna.spef
report_groups $build_dir/14_path_eco.before.rpt
report_hold $build_dir/14_path_eco.before.rpt

set before [cell_snapshot]
remove_fillers
global_route -start_incremental
puts "port: [buffer_output_ports] output ports given a buffer"
repair_paths
# The antenna stage's diodes load nets after the ECO stage's last electrical repair: each pin over its slew or
# capacitance limit has its driver sized up, or a buffer beside it, as in the ECO stage. Fanout is left alone:
# the timer counts each diode as a load, and the kit's limit of 8 counts the cells that a net drives.
puts "electrical: [size_up_violators 3] drivers sized up"
puts "electrical: [buffer_violators] buffers inserted"
set misses [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
puts "path: [llength $misses] hold misses at the fast corner after the edits"
free_scan_enable
repair_timing -hold -hold_margin 0.05 -repair_tns 100
hold_scan_enable
place_macro_diodes

legalize_changed $before
unroute_changed $before
global_route -end_incremental -congestion_report_file $build_dir/14_path_eco.congestion.rpt
filler_placement $fill_cells
global_connect
check_placement

set violations [route 14_path_eco 8]
set violations [route_on 14_path_eco $violations 2 8]
set violations [reroute_violating_nets 14_path_eco.reroute $violations 8]

# new wires can break the antenna rule again: diodes as in the antenna stage, every placed cell locked
proc path_antenna_rounds {stage violations} {
  global antenna_diode fill_cells
  for {set round 1} {$round <= 3 && $violations == 0} {incr round} {
    set nets [check_antennas]
    puts "path antenna round $round: $nets nets over the ratio"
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
    set violations [route $stage.antenna$round 8]
    set violations [route_on $stage.antenna$round $violations 2 8]
  }
  return $violations
}
set violations [path_antenna_rounds 14_path_eco $violations]

# The edits above were judged on the antenna stage's extraction, and the route of the touched nets can move
# their neighbours' wires too: on the route of the port buffers the net of pwdata[10]'s input buffer, a buf_1,
# came out at 300.06 fF against its limit of 300, which the timer's violator list leaves out as a rounding
# error and sign-off counts. So this route is extracted and read with every capacitance electrical_margin
# heavier than sign-off's corners, each pin then over its slew or capacitance limit has its driver sized up, or
# a buffer beside it, as in the ECO stage, and only the changed cells' nets are routed again.
set electrical_margin 0.02
proc read_corner_spef_margin {file margin} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set unit [format %.4f [expr {$scale * (1.0 + $margin)}]]
    set scaled [file rootname $file]_${corner}_margin.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $file > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $unit PF\$" $scaled}]} { error "no capacitance unit to scale in $file" }
    read_spef -corner $corner $scaled
  }
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/14_path_eco.first.spef
read_corner_spef_margin $build_dir/14_path_eco.first.spef $electrical_margin
set misses [llength [electrical_violators]]
puts "path: $misses pins over their slew or capacitance limit on the first route, with the margin"
if {$misses} {
  set before [cell_snapshot]
  remove_fillers
  global_route -start_incremental
  puts "electrical: [size_up_violators 3] drivers sized up"
  puts "electrical: [buffer_violators] buffers inserted"
  place_macro_diodes
  legalize_changed $before
  unroute_changed $before
  global_route -end_incremental -congestion_report_file $build_dir/14_path_eco.second.congestion.rpt
  filler_placement $fill_cells
  global_connect
  check_placement
  set violations [route 14_path_eco.second 8]
  set violations [route_on 14_path_eco.second $violations 2 8]
  set violations [path_antenna_rounds 14_path_eco.second $violations]
}
check_antennas -report_file $build_dir/14_path_eco.antenna.rpt
if {![design_is_routed]} { error "unrouted nets remain" }

save_stage 14_path_eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/14_path_eco.spef
read_corner_spef $build_dir/14_path_eco.spef
report_groups $build_dir/14_path_eco.timing.rpt
report_hold $build_dir/14_path_eco.timing.rpt
set misses [llength [electrical_violators {-max_slew -max_capacitance -max_fanout}]]
set file [open $build_dir/14_path_eco.timing.rpt a]
puts $file "\nrouter violations $violations\nslew, capacitance or fanout misses on the final route: $misses"
close $file
