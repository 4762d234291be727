source flow/load.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/8_dpl.odb"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]
read_kit
read_db $database

set misses 0
proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

# every object that the constraints name exists, and every endpoint is constrained
sta::redirect_string_begin
read_constraints $mode $constraints
set said [sta::redirect_string_end]
foreach line [split $said "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} { miss "$mode constraints: $line" }
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
set said [sta::redirect_string_end]
foreach line [split $said "\n"] {
  if {[string match {Warning:*} $line]} { miss "$mode timing: [string range $line 9 end]" }
}

# every path from a register of one clock to another clock is bounded as a crossing, never timed as if the
# clocks had a phase
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} continue
    sta::redirect_string_begin
    report_checks -from [all_registers -clock $from] -to [get_clocks $to] -path_delay max -format end \
      -group_path_count 100000 -endpoint_path_count 1
    set said [sta::redirect_string_end]
    foreach line [split $said "\n"] {
      if {[regexp {group (.+)$} $line -> group] && $group ne "path delay"} {
        miss "$mode timing: paths from $from to $to are timed in group $group, not bounded as a crossing"
      }
    }
  }
}

# each scan output is budgeted against the clock of the chain that drives it
foreach port [get_ports scan_out*] {
  foreach path [find_timing_paths -to $port -path_delay max] {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
      miss "$mode timing: [get_full_name $port] is budgeted on [get_name $capture] but shifts on [get_name $launch]"
    }
  }
}

# macros placed, fixed, on the grid, inside the core and apart
set grid [dbu $manufacturing_grid]
set core [[block] getCoreArea]
set boxes {}
foreach inst [macro_insts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { miss "$name is [$inst getPlacementStatus]" }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { miss "$name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name leaves the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      miss "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# every supply pin on a supply net of its kind, and every supply net joined to its grid
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      miss "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net_name {VDD VSS} {
  sta::redirect_string_begin
  set failed [catch {check_power_grid -net $net_name} message]
  set said [sta::redirect_string_end]
  if {$failed} { miss "$net_name grid: $message [string trim $said]" }
}

if {$misses} {
  puts "flow check: $misses misses in $database ($mode)"
  exit 1
}
puts "flow check passed: $database ($mode)"
