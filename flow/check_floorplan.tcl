source flow/load.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/8_dpl.odb"}]
read_kit
read_db $database

set misses 0
proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

set core [[block] getCoreArea]
set die [[block] getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# outline: a 2:1 die, long side east-west, within one row; utilization of cells and macros over the core
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
if {abs($die_height - $die_width * $die_aspect_ratio) > $row_height} {
  miss [format "die %.2f x %.2f um is not %g:1 within one row" $die_width $die_height [expr {1 / $die_aspect_ratio}]]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set placed_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f x %.0f um)" \
  [expr {100 * $placed_utilization}] $cell_area $macro_area $core_width $core_height]
if {$placed_utilization < $utilization - 0.01 || $placed_utilization > $utilization + $utilization_growth} {
  miss [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $placed_utilization}] \
    [expr {100 * ($utilization - 0.01)}] [expr {100 * ($utilization + $utilization_growth)}]]
}

# macros: four rows, north ones in R0 and south ones in MX, so that every pin edge faces the band or a channel
set halo [dbu $macro_halo]
set keepouts {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set north [expr {([$box yMin] + [$box yMax]) / 2 > $middle}]
  set wanted [expr {$north ? "R0" : "MX"}]
  if {[$inst getOrient] ne $wanted} { miss "[$inst getName] is [$inst getOrient], not $wanted" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    miss "[$inst getName] leaves the core"
  }
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
if {[llength $keepouts] != [llength $macro_rows] / 5 * 3} { miss "[llength $keepouts] macros, not [expr {[llength $macro_rows] / 5 * 3}]" }

# keep-outs: no row and no cell inside a macro's halo, and soft blockages over the gaps between columns
proc inside_keepout {x1 y1 x2 y2} {
  global keepouts
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2 name
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} { return $name }
  }
  return ""
}
foreach row [[block] getRows] {
  set box [$row getBBox]
  set name [inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$name ne ""} { miss "row [$row getName] runs into the keep-out of $name" }
}
set crowded 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne ""} { incr crowded }
}
if {$crowded} { miss "$crowded cells inside macro keep-outs" }
set soft 0
foreach blockage [[block] getBlockages] { if {[$blockage isSoft]} { incr soft } }
if {$soft < 8} { miss "$soft soft blockages over the column gaps, not 8" }

set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# pins: pixel stream west and east at mid-height, control and test south under the east region
set band_low [expr {$middle - [dbu [expr {$pin_band_height / 2}]]}]
set band_high [expr {$middle + [dbu [expr {$pin_band_height / 2}]]}]
set east_start [expr {[$core xMin] + [dbu [expr {$macro_west_strip + 2 * $macro_column_gap}]] + 3 * \
  [[[ord::get_db] findMaster $macro_master] getWidth]}]
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$kind in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} { miss "supply pin $name on $layer" }
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[regexp {^(clk_pix|rst_pix_n|in_)} $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && $y >= $band_low && $y <= $band_high}]
        set side "west at mid-height"
      } elseif {[regexp {^out_} $name]} {
        set ok [expr {[$box xMax] == [$die xMax] && $y >= $band_low && $y <= $band_high}]
        set side "east at mid-height"
      } else {
        set ok [expr {[$box yMin] == [$die yMin] && $x >= $east_start}]
        set side "south under the east region"
      }
      if {!$ok} { miss "pin $name is not $side" }
      if {$layer ni $layers} { miss "pin $name on $layer" }
    }
  }
}

# routing layers
foreach layer $signal_layers { if {$layer ni $layers} { miss "signal layer $layer is outside Metal1 to TopMetal1" } }
if {[lindex $signal_layers end] ne "TopMetal1"} { miss "signals stop below TopMetal1" }
foreach net [[block] getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni $layers} { miss "[$net getName] has a wire on [[$box getTechLayer] getName]" }
    }
  }
}

# scan: every flop outside the test access port is a scan flop on a stitched chain of a thousand or fewer
set scan_count 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} { incr scan_count; continue }
  if {[string match sg13g2_df* $master] && ![scan_excluded [$inst getName]]} { miss "[$inst getName] is a plain flop" }
}
if {$scan_count == 0} { miss "no scan flops" }
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  set net [[[block] findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL" && $length <= 2000} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm SCD] ne "NULL"} {
      incr length
      set net [[$inst findITerm SCD] getNet]
    } else {
      break
    }
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
    miss "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  } elseif {$length > 1000} {
    miss "chain $chain holds $length flops"
  }
  puts "chain $chain: $length flops"
}
puts "$scan_count scan flops"

if {$misses} {
  puts "floorplan check: $misses misses in $database"
  exit 1
}
puts "floorplan check passed: $database"
