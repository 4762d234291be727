read_db $::env(DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

# fill and decap cells are spacers and count as free area
set cell_area 0.0
set macro_area 0.0
set spacer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$core_area <= 0 || $macro_area <= 0 || $cell_area <= 0} {
  puts "no core, cells or macros in $::env(DB)"
  puts FAIL
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.0f um2, cells %.0f um2, macros %.0f um2, fill and decap %.0f um2" \
  $core_area $cell_area $macro_area $spacer_area]
puts [format "FIGURE utilization_pct %.1f" $utilization]
puts [format "target 53%%, off by %+.1f points" [expr {$utilization - 53.0}]]
if {$utilization >= 45.0 && $utilization <= 65.0} {
  puts PASS
} else {
  puts "utilization outside 45% to 65%"
  puts FAIL
  exit 1
}
