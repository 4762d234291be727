# worst hold at each corner, appended to a stage's timing report
proc report_hold {file_name} {
  set out [open $file_name a]
  puts $out ""
  foreach corner {fast slow} {
    # a later search frees the paths of an earlier one, so the worst slack is read at once
    set worst [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
    set failing [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0]
    set total 0.0
    foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
    puts $out [format "hold %s: worst %.3f ns, total %.3f ns, failing endpoints %d" $corner \
      $worst $total [llength $failing]]
  }
  close $out
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 3
}

# Each clock's mean arrival at its registers, the macros' clock pins, and the registers on port paths against
# the mean. A register's arrival at a corner is taken midway between early and late, which with the 5% derates
# is the late arrival at the slow corner over 1.05 and the early one at the fast corner over 0.95.
proc report_clock_arrivals {file_name} {
  global macro_master
  set out [open $file_name w]
  set clocks {clk_pix pclk tck}
  foreach clock $clocks {
    foreach corner {slow fast} { set mean($clock,$corner) [mean_clock_arrival $clock $corner] }
    puts $out [format "%-8s mean %.3f ns slow, %.3f ns fast" $clock $mean($clock,slow) $mean($clock,fast)]
  }

  puts $out ""
  foreach macro [get_cells -filter "ref_name == $macro_master" *] {
    set pin [get_pins [get_full_name $macro]/A_CLK]
    puts $out [format "%-60s A_CLK late %.3f, early %.3f" [get_full_name $macro] [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise]]
  }

  set registers [port_registers $clocks]

  puts $out ""
  puts $out [format "%-8s %9s %9s %6s  %s" clock slow_off fast_off count worst]
  foreach clock $clocks {
    set worst_off 0.0
    set worst_name ""
    set slow_off 0.0
    set fast_off 0.0
    set count 0
    dict for {name entry} $registers {
      lassign $entry register_clock pin
      if {$register_clock ne $clock} continue
      incr count
      set slow [expr {[get_property $pin arrival_max_rise] / 1.05 - $mean($clock,slow)}]
      set fast [expr {[get_property $pin arrival_min_rise] / 0.95 - $mean($clock,fast)}]
      if {abs($slow) > abs($slow_off)} { set slow_off $slow }
      if {abs($fast) > abs($fast_off)} { set fast_off $fast }
      if {max(abs($slow), abs($fast)) > $worst_off} {
        set worst_off [expr {max(abs($slow), abs($fast))}]
        set worst_name $name
      }
    }
    puts $out [format "%-8s %9.3f %9.3f %6d  %s" $clock $slow_off $fast_off $count $worst_name]
  }
  close $out
}

# clock pins of the flops that a port path starts or ends at, by name, with their clocks; clock gates are no
# registers of the tree
proc port_registers {clocks} {
  set registers [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$clock in {"" NULL} || [get_name $clock] ni $clocks} continue
    set inst [get_cells -of_objects [get_property $path endpoint]]
    set pin [get_pins -quiet -of_objects $inst -filter "name == CLK"]
    if {[string match *lgcp* [get_property $inst ref_name]] || $pin eq ""} continue
    dict set registers [get_full_name $inst] [list [get_name $clock] $pin]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_property $path startpoint_clock]
    set start [get_property $path startpoint]
    if {$clock in {"" NULL} || [get_name $clock] ni $clocks || [get_ports -quiet [get_full_name $start]] ne ""} continue
    set inst [get_cells -of_objects $start]
    set pin [get_pins -quiet -of_objects $inst -filter "name == CLK"]
    if {[string match *lgcp* [get_property $inst ref_name]] || $pin eq ""} continue
    dict set registers [get_full_name $inst] [list [get_name $clock] $pin]
  }
  return $registers
}

# Insertion delay, spread and slew of the registers below each clock gate or clock port, and each macro's clock
# pin against the registers that take its read data. Arrivals are late ones at the slow corner over the 5% derate.
proc report_gate_groups {file_name} {
  global macro_master
  set groups [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"] {
    set inst [get_cells -of_objects $pin]
    if {[string match *lgcp* [get_property $inst ref_name]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set group ""
    while {$group eq ""} {
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set group [[lindex [$net getBTerms] 0] getName]
      } elseif {[string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
        set group [[$driver getInst] getName]
      } else {
        set iterm [[$driver getInst] findITerm A]
      }
    }
    dict lappend groups $group [list [expr {[get_property $pin arrival_max_rise] / 1.05}] \
      [get_property $pin slew_max_rise]]
  }

  set out [open $file_name w]
  puts $out [format "%-44s %6s %8s %8s %8s %8s %8s" "gate or port" sinks min mean max spread slew]
  foreach group [lsort [dict keys $groups]] {
    set arrivals [lmap entry [dict get $groups $group] { lindex $entry 0 }]
    set slews [lmap entry [dict get $groups $group] { lindex $entry 1 }]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $out [format "%-44s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $group [llength $arrivals] $low \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $high [expr {$high - $low}] \
      [tcl::mathfunc::max {*}$slews]]
  }

  puts $out ""
  puts $out [format "%-58s %8s %8s %8s %6s" macro A_CLK slew readers offset]
  foreach macro [get_cells -filter "ref_name == $macro_master" *] {
    set clock_pin [get_pins [get_full_name $macro]/A_CLK]
    set arrival [expr {[get_property $clock_pin arrival_max_rise] / 1.05}]
    set readers {}
    foreach reader [read_registers [sta::sta_to_db_inst $macro]] {
      set reader_pin [get_pins "[$reader getName]/CLK"]
      lappend readers [expr {[get_property $reader_pin arrival_max_rise] / 1.05}]
    }
    set mean [expr {[llength $readers] ? [tcl::mathop::+ {*}$readers] / [llength $readers] : 0.0}]
    puts $out [format "%-58s %8.3f %8.3f %8.3f %6.3f" [get_full_name $macro] $arrival \
      [get_property $clock_pin slew_max_rise] $mean [expr {$arrival - $mean}]]
  }
  close $out
}

# the registers that take a macro's read data, through at most four levels of logic
proc read_registers {macro} {
  set found [dict create]
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set seen [dict create]
  for {set level 0} {$level < 5 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} continue
        dict set seen $inst 1
        if {[$inst findITerm CLK] ne "NULL"} {
          if {![string match *lgcp* [[$inst getMaster] getName]]} { dict set found $inst 1 }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}
