# the nets above a clock sink up to the output of the first clock gate, or with through_gates up to the port,
# each with its driver's late arrival, nearest first
proc clock_path {iterm {through_gates 0}} {
  set path {}
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend path [list $net 0.0]
      return $path
    }
    set inst [$driver getInst]
    set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    lappend path [list $net [get_property $pin arrival_max_rise]]
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm A]
    } elseif {$through_gates} {
      set iterm [$inst findITerm CLK]
    } else {
      return $path
    }
  }
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match clkload* [[$iterm getInst] getName]]} { incr count }
  }
  return $count
}

# Buffers and dummy loads that drive nothing once their sinks have moved are removed, from the leaves up.
proc remove_idle_tree_cells {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[block] getInsts] {
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [loads [$output getNet]]} continue
      set net [$output getNet]
      foreach iterm [$net getITerms] {
        if {[string match clkload* [[$iterm getInst] getName]]} { odb::dbInst_destroy [$iterm getInst] }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  return $removed
}

# a new buffer between a tree net and some of its sinks, placed at their centre
proc hang {net sinks master name} {
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create [block] ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set x 0
  set y 0
  foreach sink $sinks {
    $sink disconnect
    $sink connect $output
    lassign [[$sink getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
}

# The macros' read takes most of the cycle, so a macro that has a clock gate of its own gets its clock pin
# straight from the gate's output, ahead of the delay buffers and the branch that the tree builder gave it.
# Macros that share a gate lie far apart and keep their branches.
proc tap_macros_early {} {
  set gate_nets [dict create]
  foreach macro [macro_insts] {
    set clock_pin [$macro findITerm A_CLK]
    dict lappend gate_nets [lindex [clock_path $clock_pin] end 0] $clock_pin
  }
  set moved 0
  dict for {gate_net clock_pins} $gate_nets {
    if {[llength $clock_pins] > 1 || [loads $gate_net] >= 8} continue
    set clock_pin [lindex $clock_pins 0]
    if {[$clock_pin getNet] eq $gate_net} continue
    $clock_pin disconnect
    $clock_pin connect $gate_net
    incr moved
  }
  return $moved
}

# Registers on port paths are brought within the tolerance of their clock's mean. One that comes late sits
# below a chain of the tree builder's delay buffers, maybe above its clock gate, which is shortened by as many
# buffers as it is late, unless the branch below holds more than the given number of sinks. One that comes early gets a buffer of its own.
# Arrivals are late ones at the slow corner over the 5% late derate.
proc align_port_registers {clocks tolerance branch_limit} {
  foreach clock $clocks { set mean($clock) [mean_clock_arrival $clock slow] }
  set chains [dict create]
  set early {}
  dict for {name entry} [port_registers $clocks] {
    lassign $entry clock pin
    set offset [expr {[get_property $pin arrival_max_rise] / 1.05 - $mean($clock)}]
    set clock_pin [sta::sta_to_db_pin $pin]
    if {$offset < -$tolerance} { lappend early $clock_pin }
    if {$offset <= $tolerance} continue

    set chain {}
    foreach step [clock_path $clock_pin 1] {
      set driver [[lindex $step 0] getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![string match delaybuf_* [$inst getName]]} {
        if {[llength $chain]} break
        continue
      }
      if {[llength $chain] && [loads [lindex $step 0]] > 1} break
      lappend chain [list [$inst getName] [lindex $step 1]]
    }
    if {[llength $chain] < 2} continue
    dict lappend chains [lindex $chain 0 0] [list $offset $chain]
  }

  # Chains are kept by instance name: two chains can share their upper buffers, and a buffer that one chain's
  # bypass has removed is skipped in the next.
  set removed 0
  dict for {bottom_name entries} $chains {
    set bottom [[block] findInst $bottom_name]
    if {$bottom eq "NULL"} continue
    if {[branch_sinks [[$bottom findITerm X] getNet]] > $branch_limit} continue
    set offsets [lmap entry $entries { lindex $entry 0 }]
    set excess [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set chain [lindex $entries 0 1]
    set step [expr {([lindex $chain 0 1] - [lindex $chain end 1]) / ([llength $chain] - 1) / 1.05}]
    set count [expr {min(round($excess / $step), [llength $chain] - 1)}]
    foreach link [lrange $chain end-[expr {$count - 1}] end] {
      set buffer [[block] findInst [lindex $link 0]]
      if {$buffer eq "NULL"} continue
      bypass $buffer
      incr removed
    }
  }

  set index 0
  foreach clock_pin $early {
    hang [$clock_pin getNet] [list $clock_pin] sg13g2_buf_2 port_clkbuf_$index
    incr index
  }
  return [list $removed $index]
}

# registers and macros below a tree net
proc branch_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL"} { set output [[$iterm getInst] findITerm GCLK] }
    if {$output eq "NULL"} {
      if {![string match clkload* [[$iterm getInst] getName]]} { incr count }
    } elseif {[$output getNet] ne "NULL"} {
      # a dummy load of the tree builder is a buffer whose output drives nothing
      incr count [branch_sinks [$output getNet]]
    }
  }
  return $count
}

# a buffer taken out of the tree, its sinks moved to its input net
proc bypass {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# whether a clock gate or a macro hangs below a tree net
proc holds_gate {net} {
  if {[dict exists $::gate_below $net]} { return [dict get $::gate_below $net] }
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output ne "NULL"} { set output [$output getNet] }
    if {[string match *lgcp* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] ||
        ($output ne "NULL" && [holds_gate $output])} {
      set found 1
      break
    }
  }
  dict set ::gate_below $net $found
  return $found
}

# Register branches that the tree builder left early are brought toward the late ones. Each branch is the
# largest part of the tree above some registers that holds no gate or macro; one that comes early by more than the
# tolerance against the given quantile of the clock's register arrivals gets a chain of delay buffers at its
# root. The target is taken once, and a branch inside another that moves waits for the next pass.
proc balance_register_branches {clock quantile tolerance step passes} {
  set inserted 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set ::gate_below [dict create]
    set leaf_nets [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
      set inst [get_cells -of_objects $pin]
      if {[string match *lgcp* [get_property $inst ref_name]]} continue
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend leaf_nets [$iterm getNet] [get_property $pin arrival_max_rise]
    }

    set branches [dict create]
    set arrivals {}
    dict for {net times} $leaf_nets {
      lappend arrivals {*}$times
      foreach sink [$net getITerms] { if {![$sink isOutputSignal]} break }
      set root ""
      foreach level [lrange [clock_path $sink] 0 end-1] {
        if {[holds_gate [lindex $level 0]]} break
        set root [[[lindex $level 0] getFirstOutput] getInst]
      }
      if {$root ne ""} { dict lappend branches $root {*}$times }
    }
    if {$pass == 0} {
      set arrivals [lsort -real $arrivals]
      set target [lindex $arrivals [expr {int($quantile * ([llength $arrivals] - 1))}]]
    }

    set early [dict create]
    dict for {root times} $branches {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$target - $mean > $tolerance} { dict set early $root [expr {round(($target - $mean) / $step)}] }
    }
    set moved 0
    dict for {root count} $early {
      set gate_driver [[lindex [clock_path [$root findITerm A]] end 0] getFirstOutput]
      if {$gate_driver ne "NULL"} {
        set gate_path [clock_path [[$gate_driver getInst] findITerm CLK]]
        if {[llength $gate_path] >= 2 && [dict exists $early [[[lindex $gate_path end-1 0] getFirstOutput] getInst]]} continue
      }
      for {set i 0} {$i < $count} {incr i} {
        set input [$root findITerm A]
        hang [$input getNet] [list $input] sg13g2_buf_16 branch_delay_${pass}_$inserted
        incr inserted
      }
      incr moved
    }
    if {!$moved} break
  }
  return $inserted
}
