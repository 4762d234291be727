source flow/load.tcl
read_kit
read_db $::env(SOURCE_DB)

set names [lsort -dictionary [lmap inst [macro_insts] { $inst getName }]]
set first [[block] findInst [lindex $names 0]]
set second [[block] findInst [lindex $names 1]]

switch $::env(FAULT) {
  macro_r180 {
    # pins turned away from the band
    $first setPlacementStatus PLACED
    $first setOrient R180
    $first setPlacementStatus LOCKED
  }
  macro_overlap {
    # two macros on one spot
    $second setPlacementStatus PLACED
    $second setLocation {*}[$first getLocation]
    $second setPlacementStatus LOCKED
  }
  supply_open {
    # the array supply of one macro left off the grid
    [$first findITerm VDDARRAY!] disconnect
  }
  die_square {
    # the die drawn taller than 2:1 by two rows
    set die [[block] getDieArea]
    [block] setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 2 * [dbu $row_height]}]]
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

file mkdir $build_dir/bad
write_db $build_dir/bad/$::env(FAULT).odb
