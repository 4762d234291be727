source flow/load.tcl
load_stage 7_gpl
read_constraints func
set_dont_use $flow_dont_use

detailed_placement

# electrical and setup repair, then legal again
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Repair can string rebuffer cells in series on a side path, where they only add delay: remove every one that
# drives nothing but the next. remove_buffers gets a list only when there is one, because with none it strips
# every buffer.
set chained {}
foreach inst [[block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks [[$iterm getInst] getName] }
  }
  if {[llength $sinks] == 1 && [string match rebuffer* [lindex $sinks 0]]} { lappend chained [$inst getName] }
}
if {[llength $chained]} { remove_buffers {*}$chained }
global_connect
detailed_placement
optimize_mirroring
check_placement
save_stage 8_dpl

estimate_parasitics -placement
source flow/report_timing.tcl
report_groups $build_dir/8_dpl.timing.rpt
