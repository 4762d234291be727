source flow/load.tcl
load_stage 5_scan

# supplies, the macros' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, TopMetal1 straps, and a Metal5 bar for each rail along the north and south edges
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set edge_bar_width 10.0
set edge_bar_spacing 4.0
define_pdn_grid -name core -voltage_domains CORE -pins {}
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $edge_bar_width -spacings $edge_bar_spacing \
  -core_offsets $edge_bar_spacing
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Metal5 across the macros' upright Metal4 supplies
set macro_strap_width 2.2
set macro_strap_pitch 20.0
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_master -halo 0 -grid_over_boundary
add_pdn_stripe -grid macro -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}] -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}]
add_pdn_connect -grid macro -layers {Metal4 Metal5}
add_pdn_connect -grid macro -layers {Metal5 TopMetal1}

pdngen

# the chip taps each rail at five straps along the north edge and five along the south edge
set feed_points 5
set die [[block] getDieArea]
set core [[block] getCoreArea]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set report [open $build_dir/6_pdn.rpt w]
foreach net_name {VDD VSS} {
  set net [[block] findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne $top_layer || [$box isVia]} continue
      if {[$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} continue
      if {[$box getDX] > [$box getDY]} continue
      lappend straps $box
    }
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  set width [expr {[$core xMax] - [$core xMin]}]
  for {set i 0} {$i < $feed_points} {incr i} {
    set target [expr {[$core xMin] + ($i + 0.5) * $width / $feed_points}]
    set best ""
    foreach box $straps {
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $box
        set best_distance $distance
      }
    }
    foreach {low high edge} [list [$best yMin] [$core yMin] south [$core yMax] [$best yMax] north] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer [$best xMin] $low [$best xMax] $high
      $pin setPlacementStatus FIRM
      puts $report [format "%s %s %.2f %.2f %.2f %.2f" $net_name $edge [microns [$best xMin]] [microns $low] \
        [microns [$best xMax]] [microns $high]]
    }
  }
}
close $report

foreach net_name {VDD VSS} { check_power_grid -net $net_name }

save_stage 6_pdn
