proc clock_root {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[[$iterm getInst] getName] has an unconnected clock pin" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
    set master [[$driver getInst] getMaster]
    set input [expr {[string match sg13g2_*lgcp* [$master getName]] ? "CLK" : "A"}]
    if {![string match sg13g2_*lgcp* [$master getName]] && ![string match sg13g2_buf_* [$master getName]]} {
      error "clock of [[$iterm getInst] getName] passes [$master getName], which scan can't follow"
    }
    set iterm [[$driver getInst] findITerm $input]
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
  }
  return $flops
}

# a serpentine through bands of the core, so that neighbours in a chain are neighbours on the die
proc location_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set column [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $column $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# a synchronizer's first stage stays right ahead of its second, so that it never ends a chain and feeds only
# the next stage
proc first_stage {inst} { return [string match *.stage1*_reg [$inst getName]] }

proc keep_stages_together {order} {
  set first_of [dict create]
  foreach inst $order {
    if {![first_stage $inst]} continue
    set next ""
    foreach sink [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "D"} { set next [$sink getInst] }
    }
    if {$next eq "" || $next ni $order} { error "synchronizer stage [$inst getName] feeds no scan flop of its clock" }
    dict set first_of $next $inst
  }
  set result {}
  foreach inst $order {
    if {[first_stage $inst]} continue
    if {[dict exists $first_of $inst]} { lappend result [dict get $first_of $inst] }
    lappend result $inst
  }
  return $result
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

# the RTL ties scan_out low: move the port to its chain and remove the tie cell and any buffer behind it
proc connect_output {name net} {
  set loose [[port_net $name] getFirstOutput]
  if {[llength [$net getBTerms]] > 0} { error "chain end on [$net getName] already drives a port" }
  [[block] findBTerm $name] connect $net
  while {$loose ne "NULL"} {
    set inst [$loose getInst]
    set loose_net [$loose getNet]
    if {[llength [$loose_net getITerms]] > 1 || [llength [$loose_net getBTerms]] > 0} break
    set upstream NULL
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { set upstream [[$input getNet] getFirstOutput] }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $loose_net
    set loose $upstream
  }
}

# one clock to a chain, so that no lock-up latch is needed, and each chain in placement order
proc stitch_chains {chain_clocks band report_file} {
  set domains [dict create]
  foreach inst [scan_flops] { dict lappend domains [clock_root [$inst findITerm CLK]] $inst }
  dict for {clock flops} $domains {
    if {$clock ni $chain_clocks} { error "[llength $flops] scan flops on $clock, which has no chain" }
  }

  set enable [port_net scan_en]
  set report [open $report_file w]
  foreach clock [lsort -unique $chain_clocks] {
    set chains [lsearch -all $chain_clocks $clock]
    set order [keep_stages_together [location_order [dict get $domains $clock] [dbu $band]]]
    set start 0
    foreach chain $chains {
      set left [expr {[llength $chains] - [lsearch $chains $chain]}]
      set end [expr {$start + ([llength $order] - $start) / $left - 1}]
      if {[first_stage [lindex $order $end]]} { incr end }
      set members [lrange $order $start $end]
      set start [expr {$end + 1}]
      set previous [port_net "scan_in\[$chain\]"]
      foreach inst $members {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable
        set previous [[$inst findITerm Q] getNet]
      }
      connect_output "scan_out\[$chain\]" $previous
      puts $report [format "%d %s %d %s %s" $chain $clock [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
  }
  close $report
}
