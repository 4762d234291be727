source flow/load.tcl
load_stage 2_floorplan

# banks and line buffers by instance name, numbered in name order
set banks {}
set line_stores {}
foreach inst [macro_insts] {
  set name [$inst getName]
  if {[string match $bank_pattern $name]} {
    lappend banks $name
  } elseif {[string match $line_store_pattern $name]} {
    lappend line_stores $name
  } else {
    error "macro $name is neither a bank nor a line buffer"
  }
}
set banks [lsort -dictionary $banks]
set line_stores [lsort -dictionary $line_stores]
if {[llength $line_stores] != 4 || [llength $banks] + 4 != [llength [macro_insts]]} {
  error "expected four line buffers and one bank a lane, found [llength $line_stores] and [llength $banks]"
}

set core [[block] getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_top [microns [$core yMax]]
set master [[ord::get_db] findMaster $macro_master]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]

# outer rows sit on the core's north and south edges; inner rows face the central band
set row_y(N1) [expr {$core_top - $macro_height}]
set row_y(N2) [expr {$row_y(N1) - $macro_channel - $macro_height}]
set row_y(S1) $core_y
set row_y(S2) [expr {$row_y(S1) + $macro_height + $macro_channel}]

set report [open $build_dir/3_macros.rpt w]
foreach {row orientation first second third} $macro_rows {
  set column 0
  foreach slot [list $first $second $third] {
    lassign $slot kind index
    set name [lindex [expr {$kind eq "bank" ? $banks : $line_stores}] $index]
    set x [expr {$core_x + $macro_west_strip + $column * ($macro_width + $macro_column_gap)}]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($row_y($row) / $manufacturing_grid) * $manufacturing_grid}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set box [[[block] findInst $name] getBBox]
    puts $report [format "%s %d %-12s %-3s %9.2f %9.2f %9.2f %9.2f %s" $row $column $kind$index $orientation \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $name]
    incr column
  }
}
close $report

# no cells under the macros or in their keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# the gaps between columns carry the line-buffer streams, so the placer is kept out of them
set gap_left [expr {$core_x + $macro_west_strip + $macro_width}]
foreach row {N1 N2 S2 S1} {
  for {set column 0} {$column < 2} {incr column} {
    set x1 [expr {$gap_left + $column * ($macro_width + $macro_column_gap)}]
    set blockage [odb::dbBlockage_create [block] [dbu $x1] [dbu $row_y($row)] \
      [dbu [expr {$x1 + $macro_column_gap}]] [dbu [expr {$row_y($row) + $macro_height}]]]
    $blockage setSoft
  }
}

# The outer rows face their pins into the channels that part them from the inner rows, and everything in a
# channel that is not a cell of those pins' nets only adds wires over the inner row to the band. The strip of
# each such channel beside the outer row's pins stays open to the placer; the rest of the channel, along the
# inner row's pinless edge and over the macro columns, is a hard placement blockage.
set columns_east [expr {$core_x + $macro_west_strip + 3 * $macro_width + 2 * $macro_column_gap}]
set channel_x1 [expr {$core_x + $macro_west_strip}]
foreach {low high} [list \
    [expr {$row_y(S1) + $macro_height + $macro_channel_strip}] $row_y(S2) \
    [expr {$row_y(N2) + $macro_height}] [expr {$row_y(N1) - $macro_channel_strip}]] {
  odb::dbBlockage_create [block] [dbu $channel_x1] [dbu $low] [dbu $columns_east] [dbu $high]
  puts [format "channel blockage %.2f %.2f %.2f %.2f" $channel_x1 $low $columns_east $high]
}

save_stage 3_macros
