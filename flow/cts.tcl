source flow/load.tcl
source flow/report_timing.tcl
source flow/report_clocks.tcl
source flow/clock_taps.tcl
source flow/macro_diodes.tcl
# after placement a diode counts within a wider reach, as in the ECO stage
set macro_diode_reach 120.0
set gate_diode_reach 60.0
load_stage 8_dpl
read_constraints func
set_dont_use $flow_dont_use

# Trees below clk_pix, pclk and tck, through the root, lane, bank and unit gates. The kit's fanout limit of 8
# holds on the tree too, so leaf clusters take eight sinks at most. The tree builder counts clock gates and
# macros as macro sinks, and clusters them only within 200 um so that no cluster buffer drives a wire across
# the band. Non-default rules stay off, because repair after the tree stops on them (ODB-0445).
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 200 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets
puts "clock buffers under wide drivers: [split_wide_clock_drivers 8]"

# macro clock pins early, register branches balanced, port registers near their clock's mean
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "macro clock pins moved: [tap_macros_early]"
puts "clock buffers beyond macro rows or reach: [split_row_crossings 250.0 120.0]"
puts "branch delay buffers: [balance_register_branches clk_pix 0.75 0.15 0.1 3]"
estimate_parasitics -placement
set port_tolerance 0.1
lassign [align_port_registers {clk_pix pclk tck} $port_tolerance 64] bypassed delayed
puts "port registers: $bypassed delay buffers bypassed, $delayed registers delayed"
puts "idle tree cells removed: [remove_idle_tree_cells]"
estimate_parasitics -placement
puts "enable sources clocked early: [tap_enable_sources 0.2 $shift_tap_window]"
puts "gate enables buffered at their drivers: [drive_gate_enables 150.0]"
# the taps above can add loads to a tree net
puts "clock buffers under wide drivers: [split_wide_clock_drivers 8]"
global_connect
detailed_placement

# port budgets count from the registers' mean clock arrival once the tree is built
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_arrivals $build_dir/9_cts.tree.rpt

# The shift paths of the scan chains get hold repair too: with scan_en free the scan inputs are timed on the
# functional clocks, whose tree is the same in both modes.
free_scan_enable

# setup at the slow corner, with margin for routing; hold at both corners
set setup_margin 0.2
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts "rebuffer chains removed: [remove_rebuffer_chains]"
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
hold_scan_enable

place_macro_diodes
global_connect
detailed_placement
optimize_mirroring
check_placement
save_stage 9_cts

estimate_parasitics -placement
report_groups $build_dir/9_cts.timing.rpt
report_hold $build_dir/9_cts.timing.rpt
report_clock_arrivals $build_dir/9_cts.clocks.rpt
