source flow/load.tcl
load_stage final
set ::clock_tree_built 1
read_constraints func

write_abstract_lef -bloat_occupied_layers $build_dir/views/$top.lef
write_verilog -remove_cells $fill_cells $build_dir/views/$top.v
write_sdc -no_timestamp $build_dir/views/$top.sdc
