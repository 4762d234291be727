source flow/load.tcl
load_stage 7_gpl
read_constraints func
set_dont_use $flow_dont_use
source flow/macro_diodes.tcl

# diodes beside the macros' pins before legalization, and again for the pins that the repairs move
place_macro_diodes
detailed_placement

# electrical and setup repair, then legal again
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

remove_rebuffer_chains
place_macro_diodes
global_connect
detailed_placement
optimize_mirroring
check_placement
save_stage 8_dpl

estimate_parasitics -placement
source flow/report_timing.tcl
report_groups $build_dir/8_dpl.timing.rpt
