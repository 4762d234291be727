source flow/load.tcl
load_stage 7_gpl
read_constraints func
set_dont_use $flow_dont_use
source flow/macro_diodes.tcl

# diodes beside the macros' pins before legalization
place_macro_diodes
detailed_placement

# The buffer trees are built again with the diodes among their loads, since repair on the trees of global
# placement would only split each net that the diodes put over the fanout limit, a buffer in every link of the
# repeater chains along the macro rows. The trees from the input ports stay: repair here holds scan_en and
# test_mode constant and would leave their loads on the port.
set port_trees [dict create]
set nets {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {[dict exists $port_trees [$inst getName]]} continue
      dict set port_trees [$inst getName] 1
      lappend next [[$inst findITerm X] getNet]
    }
  }
  set nets $next
}
set tree_buffers {}
foreach inst [[block] getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![dict exists $port_trees [$inst getName]]} {
    lappend tree_buffers [$inst getName]
  }
}
puts "buffers: [llength $tree_buffers] removed, [dict size $port_trees] kept in the input ports' trees"
estimate_parasitics -placement
remove_buffers {*}$tree_buffers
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
