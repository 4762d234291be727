source flow/load.tcl
source flow/stitch.tcl
load_stage 6_pdn
read_constraints func
set_dont_use $flow_dont_use
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers 1]
set core [[block] getCoreArea]

# A bank's read takes 6.8 ns of the 8.4 ns cycle, so each bit of its read register is placed under its own A_DOUT
# pin, just beyond the keep-out, in two rows of alternate bits. They stay fixed through global placement.
set read_registers {}
foreach macro [macro_insts] {
  set name [$macro getName]
  if {![string match $bank_pattern $name]} continue
  set box [$macro getBBox]
  set prefix [string range $name 0 [string last ".u_sram." $name]]
  foreach inst [[block] getInsts] {
    set inst_name [$inst getName]
    if {[string first $prefix $inst_name] != 0 || ![regexp $read_register_pattern $inst_name -> bit]} continue
    set pin [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / [dbu $site_width]) * [dbu $site_width]}]
    set step [expr {($bit % 2 + 1) * [dbu $row_height]}]
    if {[$macro getOrient] eq "R0"} {
      set edge [expr {[$box yMin] - [dbu $macro_halo]}]
      set y [expr {[$core yMin] + ($edge - [$core yMin]) / [dbu $row_height] * [dbu $row_height] - $step}]
    } else {
      set edge [expr {[$box yMax] + [dbu $macro_halo]}]
      set y [expr {[$core yMin] + ($edge - [$core yMin] + [dbu $row_height] - 1) / [dbu $row_height] * [dbu $row_height] + $step - [dbu $row_height]}]
    }
    foreach row [[block] getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $width} { $inst setOrient [$row getOrient] }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend read_registers $inst
  }
}

# routability mode stays off: it inflates cells at the mouths of the macro channels and packs the rest
global_placement -density 0.55 -timing_driven
foreach inst $read_registers { $inst setPlacementStatus PLACED }

stitch_chains $scan_chain_clocks 40.0 $build_dir/7_gpl.chains

# Port buffers, scan enable, resets and long nets. The case analysis comes off meanwhile, or buffering and repair
# would pass over scan_en and the test bypasses as constants.
free_scan_enable
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
hold_scan_enable
set_case_analysis 0 [get_ports test_mode]
global_connect

save_stage 7_gpl
