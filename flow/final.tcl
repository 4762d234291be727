source flow/load.tcl
load_stage $::env(FINAL_SOURCE)
check_placement
if {![design_is_routed]} { error "unrouted nets remain in $::env(FINAL_SOURCE)" }

save_stage final
write_def $build_dir/final.def
