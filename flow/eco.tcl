source flow/load.tcl
source flow/report_timing.tcl
source flow/report_clocks.tcl
source flow/clock_taps.tcl
source flow/route.tcl
source flow/macro_diodes.tcl
# After placement a diode counts within a wider reach: one that legalization put further off still stands on
# the pin's net, while each new diode adds a net to route and crowds the rows beside the macros. Pins on nets
# that a repair makes still get theirs.
set macro_diode_reach 120.0
set gate_diode_reach 60.0
load_stage 11_drt
set ::clock_tree_built 1
read_constraints func
set_dont_use $flow_dont_use
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers 1]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0

# The Metal4 and Metal5 obstructions over the macros stay in the database from global routing.

# Slew and capacitance misses that are left after the repair lie on wires that the detailed route made longer
# than the repair's own estimate of them, which it takes from the pins' places and not from the extracted wires.
# Each miss's driver is sized up one step in its family, as long as misses are left and for at most three rounds;
# the extracted parasitics of the unchanged wires stay valid.
proc electrical_violators {{checks {-max_slew -max_capacitance}}} {
  sta::redirect_string_begin
  report_check_types {*}$checks -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

proc stronger_cell {master} {
  global flow_dont_use
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} { return "" }
  foreach next {2 4 8 16} {
    if {$next <= $drive} continue
    set name ${family}_$next
    if {$name in $flow_dont_use} continue
    if {[llength [get_lib_cells -quiet */$name]]} { return $name }
  }
  return ""
}

proc size_up_violators {rounds} {
  set sized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set violators [electrical_violators]
    puts "electrical round $round: [llength $violators] pins over their slew or capacitance limit"
    if {![llength $violators]} break
    set round_sized 0
    foreach {inst net} [violator_drivers $violators] {
      set master [get_property $inst ref_name]
      set stronger [stronger_cell $master]
      if {$stronger eq ""} { puts "electrical: no stronger cell for [get_full_name $inst] ($master)"; continue }
      replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
      incr round_sized
    }
    incr sized $round_sized
    if {!$round_sized} break
  }
  return $sized
}

# the cells that drive the nets of the given pins, each once, with its net, as timer objects (hierarchical names
# hold brackets, which a name lookup would take for a pattern)
proc violator_drivers {violators} {
  set seen [dict create]
  set drivers {}
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $driver] != 1} continue
    set inst [get_cells -of_objects $driver]
    if {[dict exists $seen [get_full_name $inst]]} continue
    dict set seen [get_full_name $inst] 1
    lappend drivers $inst [get_nets -of_objects $driver]
  }
  return $drivers
}

# Misses that sizing left get a strong buffer. A load pin over its slew limit gets it beside the load, so that
# it drives a short wire, and the long wire ends at the buffer's input, whose limit is the kit's 2.5 ns. A buffer
# at the driver cures nothing there: on the layout of commit 86b2729 the wire to bank 7's A_REN came from the
# channel north of the next macro row, with 0.3 pF, and two buffers placed in turn at its buf_16 driver left it
# at 0.63 ns against 0.595. A driver over its own limit that has no stronger cell, such as a macro output, gets
# the buffer beside it. Loads of one net within 100 um share a buffer.
proc beside_pin {iterm} {
  global macro_halo
  lassign [point_of $iterm] x y
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} { return [list $x $y] }
  set box [$inst getBBox]
  set gap [dbu [expr {$macro_halo + 2.0}]]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

proc insert_eco_buffer {arguments x y} {
  global eco_buffer
  # named here, since the command's own naming stops the program on this database
  incr ::eco_buffers
  insert_buffer -buffer_cell $eco_buffer {*}$arguments -location [list [microns $x] [microns $y]] \
    -buffer_name eco_drive_$::eco_buffers -net_name eco_drive_net_$::eco_buffers
}

proc buffer_violators {} {
  global eco_buffer
  set group_size [dbu 100.0]
  set load_groups [dict create]
  set driver_pins {}
  foreach name [electrical_violators] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    if {[get_property $pin direction] eq "output"} {
      lappend driver_pins $name
      continue
    }
    lassign [beside_pin [sta::sta_to_db_pin $pin]] x y
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend load_groups [list $net [expr {$x / $group_size}] [expr {$y / $group_size}]] [list $pin $x $y]
  }

  set inserted 0
  dict for {key loads} $load_groups {
    set x 0
    set y 0
    foreach load $loads {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set count [llength $loads]
    set pins [lmap load $loads { lindex $load 0 }]
    insert_eco_buffer [list -load_pins $pins] [expr {$x / $count}] [expr {$y / $count}]
    puts "electrical: a $eco_buffer inserted beside $count loads of [lindex $key 0]"
    incr inserted
  }

  foreach {inst net} [violator_drivers $driver_pins] {
    if {[stronger_cell [get_property $inst ref_name]] ne ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    lassign [beside_pin [sta::sta_to_db_pin $driver]] x y
    insert_eco_buffer [list -net $net] $x $y
    puts "electrical: a $eco_buffer inserted after [get_full_name $inst] on [get_full_name $net]"
    incr inserted
  }
  return $inserted
}
set eco_buffer sg13g2_buf_8
set eco_buffers 0

# The kit's fanout limit of 8 holds on every net, clock nets too, which repair_design leaves alone: each driver
# over it has its loads split into groups of neighbours behind buffers of its own.
proc split_fanout_violators {} {
  global eco_buffer
  set inserted 0
  foreach name [electrical_violators -max_fanout] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $pin] != 1} continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    incr inserted [split_wide_net $net 8 $eco_buffer eco_fanout [$net getSigType]]
  }
  return $inserted
}

proc repair_electrical {} {
  puts "electrical: [size_up_violators 3] drivers sized up"
  puts "electrical: [buffer_violators] buffers inserted"
  puts "electrical: [split_fanout_violators] buffers inserted under drivers over the fanout limit"
}

# each cell's master, place and nets
proc cell_snapshot {} {
  set before [dict create]
  foreach inst [[block] getInsts] {
    if {[string match *fill* [[$inst getMaster] getName]]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [[$iterm getNet] getName] }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $before
}

# Only new and resized cells move: every cell that kept its master and place is locked while they are legalized,
# so that the route around it stays.
proc legalize_changed {before} {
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
}

# The router keeps the wires of every net whose pins stayed, so the nets of each new, resized, moved or removed
# cell lose theirs and are routed again.
proc unroute_changed {before} {
  set touched [dict create]
  set changed 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      dict unset before $name
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    incr changed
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
  puts "eco: $changed cells new, resized or moved, [dict size $before] removed, [dict size $touched] nets touched,\
    $rerouted wires removed"
}

set before [cell_snapshot]

# Repair on the parasitics that the detailed-route stage extracted, at sign-off's corners. Extraction in this
# session would leave diagonal patches on pin wires that the router then refuses (DRT-1010).
# Setup is repaired by sizing up alone: new buffers and clones would each need a place among the routed cells and
# new wires, and an earlier version of this stage, which let the repair buffer freely, touched 323 nets and left
# 552 router violations. Slew and capacitance are repaired with a small margin, hold with one below the earlier
# stages', since these parasitics are the extracted ones.
read_corner_spef $build_dir/11_drt.spef
report_groups $build_dir/12_eco.before.rpt
report_hold $build_dir/12_eco.before.rpt
remove_fillers
global_route -start_incremental
free_scan_enable
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 0.05 -repair_tns 100
hold_scan_enable
repair_electrical
place_macro_diodes

legalize_changed $before
unroute_changed $before
global_route -end_incremental -congestion_report_file $build_dir/12_eco.congestion.rpt

filler_placement $fill_cells
global_connect
check_placement
# The touched nets are routed again, and violations left go on as in the detailed-route stage. The antennas are
# left to the next stage: here a round with the cells free to move took the nets over the ratio from 68 to 7 but
# left 97 router violations, which a further call of eight passes did not lower (runs/closure.rst, Repair on the
# routed database).
set violations [route 12_eco 8]
set violations [route_on 12_eco $violations 2 8]

# A second round on this route's own extraction. The first round's repair judged the wires of the buffers that
# it added from their pins' places, and the router then took some of them round the macros: on the route of
# commit c8ae798, two buf_1 that it had added drove 470 and 360 um to macro inputs, and sign-off read 0.79 and
# 0.71 ns of slew where the limit is 0.595. Each pin still over its limit is repaired as in the first round, hold
# is repaired again for the faster drivers, and only the touched nets are routed once more. The round runs on a
# route with violations left too, since its router call goes on with them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/12_eco.first.spef
read_corner_spef $build_dir/12_eco.first.spef
set misses [llength [electrical_violators {-max_slew -max_capacitance -max_fanout}]]
puts "eco: $misses pins over their slew, capacitance or fanout limit on the first round's route"
if {$misses} {
  set before [cell_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_electrical
  free_scan_enable
  repair_timing -hold -hold_margin 0.05 -repair_tns 100
  hold_scan_enable
  place_macro_diodes
  legalize_changed $before
  unroute_changed $before
  global_route -end_incremental -congestion_report_file $build_dir/12_eco.second.congestion.rpt
  filler_placement $fill_cells
  global_connect
  check_placement
  set violations [route 12_eco.second 8]
  set violations [route_on 12_eco.second $violations 2 8]
}
set violations [reroute_violating_nets 12_eco.reroute $violations 8]
check_antennas -report_file $build_dir/12_eco.antenna.rpt
if {![design_is_routed]} { error "unrouted nets remain" }

save_stage 12_eco

# the timer sees extracted parasitics only once they are read back from SPEF; without that it takes wires as
# having none
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/12_eco.spef
read_corner_spef $build_dir/12_eco.spef
report_groups $build_dir/12_eco.timing.rpt
report_hold $build_dir/12_eco.timing.rpt
report_clock_arrivals $build_dir/12_eco.clocks.rpt
report_gate_groups $build_dir/12_eco.gates.rpt
set misses [llength [electrical_violators {-max_slew -max_capacitance -max_fanout}]]
set file [open $build_dir/12_eco.timing.rpt a]
puts $file "\nslew, capacitance or fanout misses on the final route: $misses"
close $file
