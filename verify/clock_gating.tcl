set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
suppress_message ORD 2011
read_verilog $::env(NETLIST)
link_design nishio_bnr
set block [ord::get_db_block]

# the clock port behind a net, and whether a clock gate lies on the way
proc clock_source {net} {
  global sources
  if {[dict exists $sources $net]} { return [dict get $sources $net] }
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set result [list [[lindex $bterms 0] getName] 0]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set result [list [lindex [clock_source [[$inst findITerm CLK] getNet]] 0] 1]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
      set result [clock_source [[$inst findITerm A] getNet]]
    } else {
      error "clock net [$net getName] is driven by $master ([$inst getName])"
    }
  }
  dict set sources $net $result
  return $result
}

set sources [dict create]
set flops [dict create]
set gated [dict create]
set ungated_modules [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  lassign [clock_source [[$inst findITerm CLK] getNet]] port behind_gate
  dict incr flops $port
  dict incr gated $port $behind_gate
  if {!$behind_gate} {
    set module [string map {\\ ""} [join [lrange [split [$inst getName] .] 0 end-1] .]]
    dict incr ungated_modules [expr {$module eq "" ? "(top)" : $module}]
  }
}

set total 0
set total_gated 0
foreach port [lsort [dict keys $flops]] {
  set count [dict get $flops $port]
  set behind [dict get $gated $port]
  incr total $count
  incr total_gated $behind
  puts [format "%-8s %6d flops, %6d gated, %5.1f%%" $port $count $behind [expr {100.0 * $behind / $count}]]
  puts [format "FIGURE clock_gated_pct_%s %.1f" $port [expr {100.0 * $behind / $count}]]
}

puts "ungated flops by module:"
foreach module [lsort [dict keys $ungated_modules]] {
  puts [format "  %5d %s" [dict get $ungated_modules $module] $module]
}

if {$total == 0} {
  puts "no flops found"
  puts FAIL
  exit 1
}
set share [expr {100.0 * $total_gated / $total}]
puts [format "FIGURE clock_gated_pct %.1f" $share]
if {$share >= 90.0} {
  puts PASS
} else {
  puts [format "%.1f%% of %d flops behind clock gates, below 90%%" $share $total]
  puts FAIL
  exit 1
}
