# worst paths at the slow corner, by the groups that set the clock
proc report_groups {file_name} {
  global macro_master
  set macros [get_cells -filter "ref_name == $macro_master" *]
  set lanes [get_cells *.g_lane*_reg]
  set groups [list \
    "macro read" [list -from $macros] \
    "lane address into A_MEN and A_ADDR" [list -from $lanes -to [get_pins -of_objects $macros -filter "name =~ A_MEN || name =~ A_ADDR*"]] \
    "read select" [list -from [get_cells *.u_bank.word*_reg] -to $lanes] \
    "lane arithmetic" [list -from $lanes -to $lanes] \
    "normalizer" [list -from [get_cells *.u_normalizer.*_reg] -to [get_cells *.u_normalizer.*_reg]] \
  ]

  set out [open $file_name w]
  puts $out "corner slow, mode func"
  puts $out [format "wns %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $out [format "tns %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "failing endpoints %d" [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]]
  puts $out ""
  puts $out [format "%-36s %9s %9s" group slack endpoints]
  foreach {name selection} $groups {
    set paths [find_timing_paths {*}$selection -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths {*}$selection -path_delay max -corner slow]
    set slack [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
    puts $out [format "%-36s %9s %9d" $name $slack [llength $paths]]
  }
  close $out

  foreach {name selection} $groups {
    puts "== $name"
    report_checks {*}$selection -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }
  puts "== worst paths"
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
