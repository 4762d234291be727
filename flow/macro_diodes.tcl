# Diodes beside the macros' pins. check_antennas reads a macro input as one small gate, though the macro's own
# wire already takes up to 41% of the ratio behind it, and a macro output's diffusion as protection for the
# whole net, though it protects a gate only once the metal that joins them is made. So every macro input gets a
# diode beside its pin, and so does every gate that a macro output drives. The stages call place_macro_diodes
# before each legalization, so that pins that a repair moves to a new net get theirs too; on a routed database
# the stage's legalization holds the other cells, and its router takes the diodes' nets.

# a macro pin's diode stands beyond the halo, a gate's in its row or the next
set macro_diode_reach 45.0
set gate_diode_reach 15.0

proc macro_insts_all {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  return $macros
}

proc is_diode {iterm} {
  global antenna_diode
  return [expr {[[[$iterm getInst] getMaster] getName] eq $antenna_diode}]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
  return [list $x $y]
}

# Before the tree is built, macro clock pins get no diode, since the tree builder's latency balancing stops the
# program on a diode among a clock net's loads (signal 11 in LatencyBalancer::buildGraph).
proc macro_clock_pins {} {
  global macro_master
  set pins [dict create]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"]] {
    if {![get_property $pin is_clock]} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
  if {![dict size $pins]} { error "no macro clock pins found" }
  return $pins
}

# pins that need a diode, with the reach in database units
proc macro_diode_targets {} {
  global macro_diode_reach gate_diode_reach
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set targets {}
  set before_tree [expr {![info exists ::clock_tree_built] || !$::clock_tree_built}]
  if {$before_tree} { set clock_pins [macro_clock_pins] }
  foreach macro [macro_insts_all] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        if {$before_tree && [dict exists $clock_pins "[$macro getName]/[[$iterm getMTerm] getName]"]} continue
        lappend targets [list $iterm [expr {round($macro_diode_reach * $dbu)}]]
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          if {[[$sink getMTerm] getIoType] ne "INPUT" || [is_diode $sink]} continue
          set reach [expr {[[[$sink getInst] getMaster] isBlock] ? $macro_diode_reach : $gate_diode_reach}]
          lappend targets [list $sink [expr {round($reach * $dbu)}]]
        }
      }
    }
  }
  return $targets
}

proc has_diode_beside {iterm reach} {
  lassign [iterm_xy $iterm] x y
  foreach other [[$iterm getNet] getITerms] {
    if {![is_diode $other]} continue
    lassign [[$other getInst] getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} { return 1 }
  }
  return 0
}

# a gate's diode starts on the gate, a macro pin's just past the halo on the pin's side
proc diode_spot {iterm master} {
  global macro_halo row_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [iterm_xy $iterm] x y
  set inst [$iterm getInst]
  set width [$master getWidth]
  set height [$master getHeight]
  if {![[$inst getMaster] isBlock]} {
    return [list [expr {$x - $width / 2}] [lindex [$inst getLocation] 1]]
  }
  set box [$inst getBBox]
  set gap [expr {round(($macro_halo + 0.5) * $dbu)}]
  set sides [list \
    [expr {$y - [$box yMin]}] [list [expr {$x - $width / 2}] [expr {[$box yMin] - $gap - $height}]] \
    [expr {[$box yMax] - $y}] [list [expr {$x - $width / 2}] [expr {[$box yMax] + $gap}]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - $width}] [expr {$y - $height / 2}]] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] [expr {$y - $height / 2}]]]
  set best ""
  foreach {distance spot} $sides {
    if {$best eq "" || $distance < $best} { set best $distance; set chosen $spot }
  }
  return $chosen
}

# returns the number of diodes put in; the caller legalizes
proc place_macro_diodes {} {
  global antenna_diode
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_diode]
  if {$master eq "NULL"} { error "no diode cell $antenna_diode" }
  set diode_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { set diode_pin [$mterm getName] }
  }
  if {$diode_pin eq ""} { error "the diode cell $antenna_diode has no signal pin" }
  if {![info exists ::macro_diode_count]} {
    set ::macro_diode_count 0
    foreach inst [$block getInsts] {
      if {[string match macro_diode_* [$inst getName]]} { incr ::macro_diode_count }
    }
  }
  set added 0
  set targets [macro_diode_targets]
  foreach target $targets {
    lassign $target iterm reach
    if {[has_diode_beside $iterm $reach]} continue
    while {[$block findInst macro_diode_$::macro_diode_count] ne "NULL"} { incr ::macro_diode_count }
    set diode [odb::dbInst_create $block $master macro_diode_$::macro_diode_count]
    [$diode findITerm $diode_pin] connect [$iterm getNet]
    lassign [diode_spot $iterm $master] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
  }
  puts "macro diodes: [llength $targets] pins beside macros, $added diodes put in"
  return $added
}

# pins left without a diode beside them
proc missing_macro_diodes {} {
  set missing {}
  foreach target [macro_diode_targets] {
    lassign $target iterm reach
    if {![has_diode_beside $iterm $reach]} {
      lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $missing
}
