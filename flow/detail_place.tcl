source flow/load.tcl
load_stage 7_gpl
read_constraints func
set_dont_use $flow_dont_use
source flow/macro_diodes.tcl

# diodes beside the macros' pins before legalization
place_macro_diodes
detailed_placement

# The buffer trees are built again with the diodes among their loads. Repair on the trees of global placement
# only split each net that the diodes put over the fanout limit, which put a buffer into every link of the
# repeater chains along the macro rows (MBIST write data at bank 3's A_BIST_DIN[0]: -0.918 ns after the tree).
estimate_parasitics -placement
remove_buffers
repair_design
repair_timing -setup -repair_tns 100
remove_rebuffer_chains

# diodes for the pins that the repairs moved to new nets, and the fanout that they add
place_macro_diodes
estimate_parasitics -placement
repair_design
place_macro_diodes
global_connect
detailed_placement
optimize_mirroring
check_placement
save_stage 8_dpl

estimate_parasitics -placement
source flow/report_timing.tcl
report_groups $build_dir/8_dpl.timing.rpt
