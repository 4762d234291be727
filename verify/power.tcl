set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set cell_lib $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_lib $platform/lib/${macro_master}_typ_1p20V_25C.lib
set run_dir $::env(POWER_DIR)
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

proc milliwatts {watts} { return [format %.3f [expr {1000.0 * $watts}]] }

# typical corner, 1.20 V and 25 C
read_liberty $cell_lib
read_liberty $macro_lib
read_db $::env(DB)
puts "corner: typical, 1.20 V, 25 C ([file tail $cell_lib], [file tail $macro_lib])"

# Clock pins see the tree's own slews once the tree builder's buffers are in. Before that the clocks stay ideal,
# because a whole clock domain on one unbuffered net would give far too slow edges.
set ::clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_sdc constraints/nishio_bnr_func.sdc
puts [expr {$::clock_tree_built ? "clocks propagated through the tree" : "ideal clocks, no tree yet"}]

# a routed database must come with its extraction
if {[file size $::env(SPEF)] > 0} {
  read_spef $::env(SPEF)
  puts "parasitics extracted from the routed database: $::env(SPEF)"
  report_parasitic_annotation
} elseif {[design_is_routed]} {
  error "the database is routed, but $::env(SPEF) is empty"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement, as the database is not routed"
}
set period [get_property [get_clocks clk_pix] period]

# Energy of a macro clock edge for each state of A_MEN, A_WEN and A_REN (state = 4 MEN + 2 WEN + REN), from
# the when conditions on A_CLK in the macro's Liberty
set file [open $macro_lib]
set text [read $file]
close $file
if {![regexp {internal_power\s+unit\s*:\s*"1e-12} $text]} { error "$macro_lib gives internal power in another unit" }
set start [string first "pin(A_CLK)" $text]
set clock_pin [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
set energy [lrepeat 8 0.0]
foreach {match when value} [regexp -all -inline \
    {when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-0-9.eE+]+)\)} $clock_pin] {
  for {set state 0} {$state < 8} {incr state} {
    set condition [string map [list A_MEN [expr {$state >> 2}] A_WEN [expr {($state >> 1) & 1}] \
      A_REN [expr {$state & 1}] & && | ||] $when]
    if {[expr $condition]} { lset energy $state $value }
  }
}
if {[lindex $energy 5] <= 0} { error "no read energy found in $macro_lib" }

# OpenSTA weighs each when condition on A_CLK by the duties of its pins as if they were independent. The bank
# clocks are gated together with A_MEN, so at part load it charges the read energy to too few edges.
puts "macro power: every A_CLK edge of each macro is counted in the run by the state of A_MEN, A_WEN and A_REN"
puts "and charged at the Liberty's rise energy for that state; OpenSTA gives the rest of each macro (its other"
puts "pins and leakage) with A_CLK held still."
puts "macro clock edge energy (pJ) by state MEN WEN REN 000 to 111: $energy"

set macros [get_cells -filter "ref_name == $macro_master" *]
set clock_pins [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK"]

# sta::design_power gives internal, switching, leakage and total for each group in this order
set groups {total registers logic clock macros pads}

foreach workload {full quarter idle} {
  set log [open $run_dir/$workload.log]
  set lines [split [read $log] "\n"]
  close $log
  if {[lsearch -exact $lines PASS] < 0} { error "the $workload run did not pass" }
  regexp {FIGURE window_cycles (\d+)} [join $lines "\n"] match cycles
  set window [expr {$cycles * $period * 1e-9}]

  # OpenSTA's own figure first, with every pin annotated from the run
  puts "== $workload"
  read_vcd -scope power_tb/dut $run_dir/$workload.vcd
  report_activity_annotation
  report_power
  set design [sta::design_power [sta::cmd_scene]]
  foreach group $groups index {0 1 2 3 4 5} {
    set group_power($group) [lindex $design [expr {4 * $index + 3}]]
  }

  # macro clock edges of the run, charged one by one
  set access 0.0
  set disabled_energy 0.0
  set macro_edges 0
  foreach line $lines {
    if {![regexp {^MACRO_EDGES (\S+) (.*)$} $line match path counts]} continue
    incr macro_edges
    for {set state 0} {$state < 8} {incr state} {
      set edge_energy [expr {[lindex $counts $state] * [lindex $energy $state] * 1e-12}]
      set access [expr {$access + $edge_energy}]
      if {$state < 4} { set disabled_energy [expr {$disabled_energy + $edge_energy}] }
    }
  }
  if {$macro_edges != [llength $macros]} { error "the $workload run counted [llength $macros] macros as $macro_edges" }
  set access [expr {$access / $window}]
  set disabled_energy [expr {$disabled_energy / $window}]
  if {$disabled_energy > 0.01 * $access + 1e-6} {
    miss "$workload: macros cost [milliwatts $disabled_energy] mW on edges with A_MEN low"
  }

  # the same design with the macro clock pins still, then the run's activity back for the next workload
  set_power_activity -pins $clock_pins -density 0 -duty 0
  set rest [sta::design_power [sta::cmd_scene]]
  unset_power_activity -pins $clock_pins
  set macro_power [expr {[lindex $rest 19] + $access}]
  set cells [expr {$group_power(registers) + $group_power(logic) + $group_power(clock) + $group_power(pads)}]
  set total [expr {$cells + $macro_power}]

  dict set power $workload cells $cells
  dict set power $workload total $total
  dict set power $workload macros $macro_power
  dict set power $workload clock $group_power(clock)
  dict set power $workload registers $group_power(registers)
  dict set power $workload logic [expr {$group_power(logic) + $group_power(pads)}]
  dict set power $workload macro_sta $group_power(macros)
  dict set power $workload access $access
  foreach item {total macros clock registers logic cells} {
    puts "FIGURE power_${workload}_${item}_mw [milliwatts [dict get $power $workload $item]]"
  }
  puts "FIGURE power_${workload}_macros_sta_mw [milliwatts $group_power(macros)]"
}

# the Liberty's read energy must reach OpenSTA's own figure at full load, where nearly every edge reads
set full_access [dict get $power full access]
set full_sta [dict get $power full macro_sta]
if {$full_access <= 0} { miss "no macro access in the full-rate run" }
if {$full_sta < 0.85 * $full_access} {
  miss "OpenSTA counts [milliwatts $full_sta] mW in the macros at full rate, the edges give [milliwatts $full_access] mW"
}
if {[dict get $power idle macro_sta] > 0.01 * $full_sta} { miss "macros cost power at idle" }

set idle_share [expr {100.0 * [dict get $power idle cells] / [dict get $power full cells]}]
set quarter_share [expr {100.0 * [dict get $power quarter total] / [dict get $power full total]}]
puts [format "FIGURE idle_cell_power_pct %.1f" $idle_share]
puts [format "FIGURE quarter_power_pct %.1f" $quarter_share]
set idle_passed [expr {$idle_share <= 15.0}]
set quarter_passed [expr {$quarter_share <= 40.0}]
if {!$idle_passed} { miss [format "standard cells at idle take %.1f%% of their full-load power, over 15%%" $idle_share] }
if {!$quarter_passed} { miss [format "the block at quarter rate takes %.1f%% of its full-load power, over 40%%" $quarter_share] }

# table for the run record
set ratio(full) "--"
set ratio(quarter) [format "%.1f%% of full, block (at most 40%%)" $quarter_share]
set ratio(idle) [format "%.1f%% of full, cells (at most 15%%)" $idle_share]
set result(full) "--"
set result(quarter) [expr {$quarter_passed ? "pass" : "fail"}]
set result(idle) [expr {$idle_passed ? "pass" : "fail"}]
set rule "======== ========== ========== ========== ========== ========== ===================================== ======"
set summary [open $run_dir/summary.rst w]
puts $summary "Power at the typical corner (1.20 V, 25 C) of [file normalize $::env(DB)], in mW,"
puts $summary "with parasitics [expr {[file size $::env(SPEF)] > 0 ? "extracted from the routed database" : "estimated from placement"}]."
puts $summary ""
puts $summary $rule
puts $summary [format "%-8s %-10s %-10s %-10s %-10s %-10s %-37s %s" Workload Total Macros Clock Registers Logic Ratio Result]
puts $summary $rule
foreach workload {full quarter idle} {
  set row [list $workload]
  foreach item {total macros clock registers logic} { lappend row [milliwatts [dict get $power $workload $item]] }
  puts $summary [format "%-8s %-10s %-10s %-10s %-10s %-10s %-37s %s" {*}$row $ratio($workload) $result($workload)]
}
puts $summary $rule
close $summary

if {$misses == 0} {
  puts PASS
} else {
  puts FAIL
  exit 1
}
