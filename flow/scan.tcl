source flow/load.tcl
load_stage 4_pins

# the test access port is tested through itself, so its flops stay plain
set kept {}
foreach inst [[block] getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]] && [scan_excluded [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}

scan_replace

foreach inst $kept { $inst setDoNotTouch 0 }

set counts [dict create]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master]} { dict incr counts $master }
}
set report [open $build_dir/5_scan.rpt w]
dict for {master count} $counts { puts $report "$master $count" }
puts $report "excluded [llength $kept]"
close $report

save_stage 5_scan
