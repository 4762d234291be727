set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
suppress_message ORD 2011
read_verilog $::env(NETLIST)
link_design nishio_bnr
set block [ord::get_db_block]
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

proc buffer_like {inst} {
  return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}

# loads and ports of a net, looking through buffers and the delay cells of hold repair
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[buffer_like $inst]} {
      lappend found {*}[loads_through_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc ports_through_buffers {net} {
  set found [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[buffer_like $inst]} { lappend found {*}[ports_through_buffers [[$inst findITerm X] getNet]] }
  }
  return $found
}

# the clock port behind a flop's clock pin, through the tree and the clock gates
proc clock_port {net} {
  global clock_ports
  if {[dict exists $clock_ports $net]} { return [dict get $clock_ports $net] }
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set port [[lindex $bterms 0] getName]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $master]} {
      set port [clock_port [[$inst findITerm A] getNet]]
    } else {
      error "clock net [$net getName] is driven by $master ([$inst getName])"
    }
  }
  dict set clock_ports $net $port
  return $port
}

set clock_ports [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}

# each chain from its scan input, one scan flop after another, to the scan output that its last flop drives
set chains {}
set chained 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  while 1 {
    set next [lmap iterm [loads_through_buffers $net] {
      if {[[$iterm getMTerm] getName] ne "SCD"} continue
      set iterm
    }]
    if {[llength $next] != 1 || $length > $scan_flops} break
    set inst [[lindex $next 0] getInst]
    lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {[llength $next] > 1} { miss "chain $chain branches after $length flops" }
  if {$length > $scan_flops} { miss "chain $chain runs in a loop" }
  set outputs [lsearch -all -inline [ports_through_buffers $net] scan_out*]
  if {[llength $outputs] != 1} { miss "chain $chain ends on [llength $outputs] scan outputs" }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} { miss "chain $chain has flops on [llength $clocks] clocks: $clocks" }
  lappend chains [list $chain [join $clocks ,] $length "scan_in\[$chain\]" [join $outputs ,]]
  incr chained $length
}
if {[llength $chains] == 0} { miss "the netlist has no scan_in port" }
puts "FIGURE scan_flops_off_chains [expr {$scan_flops - $chained}]"
if {$chained != $scan_flops} { miss "the netlist has $scan_flops scan flops, the chains hold $chained" }

# the chains as the flow stitched them: chain, clock and length on each line
set file [open $::env(CHAINS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line chain clock length
  set found [lsearch -inline -index 0 $chains $chain]
  if {$found eq ""} {
    miss "chain $chain of $::env(CHAINS) is not in the netlist"
  } elseif {[lindex $found 1] ne $clock || [lindex $found 2] != $length} {
    miss "chain $chain: $::env(CHAINS) gives $clock and $length flops, the netlist [lindex $found 1] and [lindex $found 2]"
  }
}
close $file

set rule "===== ======= ====== ============ ============="
set list [open $::env(LIST) w]
puts $list "Scan chains of [file normalize $::env(DB)], traced in its netlist."
puts $list "Shift with test_mode and scan_en at 1; each chain shifts on the rising edge of its clock port."
puts $list ""
puts $list $rule
puts $list [format "%-5s %-7s %-6s %-12s %s" Chain Clock Length Scan-in Scan-out]
puts $list $rule
foreach entry $chains {
  puts $list [format "%-5s %-7s %-6s %-12s %s" {*}$entry]
  puts [format "chain %d: %s, %d flops, %s to %s" {*}$entry]
}
puts $list $rule
close $list

if {$misses == 0} {
  puts PASS
} else {
  puts FAIL
  exit 1
}
