source flow/load.tcl
load_stage $::env(FINAL_SOURCE)
check_placement
if {![design_is_routed]} { error "unrouted nets remain in $::env(FINAL_SOURCE)" }

# the routing obstructions that closed Metal4 over the macros are the routers' aid, not part of the layout
foreach obstruction [[block] getObstructions] { odb::dbObstruction_destroy $obstruction }

save_stage final

# the pins beside the macros that have no diode beside them (macro_diodes.tcl), for the layout's records
source flow/macro_diodes.tcl
set ::clock_tree_built 1
set missing [missing_macro_diodes]
set macro_diode_reach 120.0
set gate_diode_reach 60.0
set missing_wide [missing_macro_diodes]
set file [open $build_dir/final.macro_diodes.rpt w]
puts $file "pins beside macros: [llength [macro_diode_targets]]"
puts $file "without a diode within 45 um of a macro pin or 15 um of a gate: [llength $missing]"
puts $file "without a diode within 120 um of a macro pin or 60 um of a gate: [llength $missing_wide]"
foreach pin $missing_wide { puts $file $pin }
close $file
puts "macro diodes: [llength $missing] pins without a diode beside them, [llength $missing_wide] within the wide reach"
write_def $build_dir/final.def
