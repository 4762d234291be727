source flow/load.tcl

read_kit
read_verilog $build_dir/1_synth.v
link_design $top

# area of the synthesized cells, with the scan flops that replace them later
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  regsub {^sg13g2_} [$master getName] {sg13g2_s} twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || ![string match sg13g2_df* [$master getName]]} continue
  if {[scan_excluded [$inst getName]]} continue
  set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
}

# The outline that this netlist would give: a 2:1 die, whose core of whole rows and sites after the margins holds
# the cells at no more than the target utilization
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set rows [expr {int(0.9 * sqrt($core_area * $die_aspect_ratio) / $row_height)}]
while 1 {
  set derived_height [expr {$rows * $row_height}]
  set derived_die_height [expr {$derived_height + 2 * $margin_y}]
  set derived_width [expr {floor(($derived_die_height / $die_aspect_ratio - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
  if {$derived_width * $derived_height >= $core_area} break
  incr rows
}
set derived_die_width [expr {$derived_width + 2 * $margin_x}]

# the outline fixed at RTL freeze
lassign $core_size core_width core_height
lassign $die_size die_width die_height
set margin_x [expr {($die_width - $core_width) / 2}]
set margin_y [expr {($die_height - $core_height) / 2}]
foreach {value grid what} [list $core_width $site_width "core width" $core_height $row_height "core height" \
    $margin_x $site_width "die margin" $margin_y $row_height "die margin"] {
  if {abs($value / $grid - round($value / $grid)) > 1e-6} { error "$what $value is not a multiple of $grid" }
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set summary [join [list \
  [format "cell_area_um2 %.0f" $cell_area] \
  [format "scan_area_um2 %.0f" $scan_area] \
  [format "macro_area_um2 %.0f" $macro_area] \
  [format "derived_core_um %.2f %.2f" $derived_width $derived_height] \
  [format "derived_die_um %.2f %.2f" $derived_die_width $derived_die_height] \
  [format "core_um %.2f %.2f" $core_width $core_height] \
  [format "die_um %.2f %.2f" $die_width $die_height] \
  [format "die_area_um2 %.0f" [expr {$die_width * $die_height}]] \
  [format "utilization_pct %.1f" [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]] \
] "\n"]
puts $summary
set report [open $build_dir/2_floorplan.rpt w]
puts $report $summary
close $report

save_stage 2_floorplan
