source flow/load.tcl
load_stage final
set ::clock_tree_built 1
set mode $::env(VIEW_MODE)
read_constraints $mode

# Each mode is written from a session of its own, because an input delay with a reference pin can be neither
# replaced nor removed once read.
write_sdc -no_timestamp $build_dir/views/${top}_$mode.sdc

# abstract and netlist, once
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$top.lef
  write_verilog -remove_cells $fill_cells $build_dir/views/$top.v
}
