source flow/load.tcl
load_stage $::env(FINAL_SOURCE)
check_placement
if {![design_is_routed]} { error "unrouted nets remain in $::env(FINAL_SOURCE)" }

# the routing obstructions that closed Metal4 over the macros are the routers' aid, not part of the layout
foreach obstruction [[block] getObstructions] { odb::dbObstruction_destroy $obstruction }

save_stage final
write_def $build_dir/final.def
