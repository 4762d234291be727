source flow/load.tcl

set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$build_dir/views"}]
set flat_file $views/flat_$corner.timing

# The input arcs come from the same timing graph and agree within a few picoseconds. At an output the model lumps
# the wire's capacitance at its driver and drops the wire's resistance, which costs tens of picoseconds on a long
# unbuffered port wire.
set tolerance {setup 0.020 hold 0.020 late 0.050 early 0.050}

# The resets are bounded as crossings by a maximum delay, not timed against a clock, so they have no arcs to compare.
set resets {rst_pix_n presetn trst_n}
set held {test_mode scan_en}
set clocks {clk_pix pclk tck}

# One long period for every clock puts each capture one period after its launch. Setup and clock-to-output then
# come out as the period less the slack, and hold as the negated slack, with every input and output at 0 ns.
set period 100.0

proc port_context {} {
  global clocks held period
  foreach clock $clocks { create_clock -name $clock -period $period [get_ports $clock] }
  set_propagated_clock [all_clocks]
  foreach port $held { set_case_analysis 0 [get_ports $port] }
  set_load 0.020 [get_ports out_*]
  set_load 0.040 [get_ports {prdata* pready pslverr tdo scan_out*}]
}

# The slack is read at once, because the next search frees the path.
proc worst_slack {args} {
  set path [find_timing_paths {*}$args]
  if {$path eq ""} { return "" }
  return [get_property $path slack]
}

# {port clock kind} to ns: setup and hold at each input, late and early clock to each output
proc measure {} {
  global clocks resets held period
  set inputs [lmap port [all_inputs -no_clocks] {
    if {[get_name $port] in [concat $resets $held]} continue
    set port
  }]
  set outputs [all_outputs]
  set figures {}
  foreach clock $clocks {
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
      set late [worst_slack -from $port -to [get_clocks $clock] -path_delay max]
      set early [worst_slack -from $port -to [get_clocks $clock] -path_delay min]
      if {$late eq "" || $early eq ""} continue
      dict set figures [list [get_full_name $port] $clock setup] [expr {$period - $late}]
      dict set figures [list [get_full_name $port] $clock hold] [expr {-$early}]
    }
    foreach port $outputs {
      set late [worst_slack -from [get_clocks $clock] -to $port -path_delay max]
      set early [worst_slack -from [get_clocks $clock] -to $port -path_delay min]
      if {$late eq "" || $early eq ""} continue
      dict set figures [list [get_full_name $port] $clock late] [expr {$period - $late}]
      dict set figures [list [get_full_name $port] $clock early] $early
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
  return $figures
}

# the worst of {port clock kind} to ns for each kind, as {kind {value key}}
proc worst_by_kind {differences} {
  set worst {}
  dict for {key value} $differences {
    set kind [lindex $key 2]
    if {![dict exists $worst $kind] || abs($value) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $value $key]
    }
  }
  return $worst
}

# flat timing of the routed database with the corner's parasitics, this corner's Liberty alone
if {$side eq "flat"} {
  set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $macro_lef
  foreach lib [set ${corner}_libs] { read_liberty $lib }
  read_db $database
  read_spef $views/${top}_$corner.spef
  port_context
  report_clock_latency -digits 3
  set flat [measure]

  # The model holds no on-chip variation. The constraints' derates show how much flat timing asks on top.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set derated [measure]
  set extra {}
  dict for {key value} $flat {
    set change [expr {[dict get $derated $key] - $value}]
    dict set extra $key [expr {[lindex $key 2] eq "early" ? -$change : $change}]
  }
  dict for {kind worst} [worst_by_kind $extra] {
    lassign $worst value key
    puts [format "with 5%% derates, flat %s at %s is worse by up to %.3f ns, at %s (%s)" $kind $corner $value \
      {*}[lrange $key 0 1]]
  }

  set file [open $flat_file w]
  dict for {key value} $flat { puts $file [list $key $value] }
  close $file
  puts "flat timing: [dict size $flat] figures of $database at $corner written to $flat_file"
  exit 0
}

# the model in a wrapper that has the block's ports, read with the abstract
set model [expr {[info exists ::env(CHECK_LIB)] ? $::env(CHECK_LIB) : "$views/${top}_$corner.lib"}]
read_lef $tech_lef
read_lef $views/$top.lef
read_liberty $model
set ports {}
set declarations {}
foreach pin [get_lib_pins -of_objects [get_lib_cells */$top]] {
  if {[$pin is_bus_bit]} continue
  set range ""
  if {[$pin is_bus]} {
    set bits [$pin member_iterator]
    set indices {}
    while {[$bits has_next]} { lappend indices [regsub {.*\[(\d+)\]$} [get_name [$bits next]] {\1}] }
    $bits finish
    set range "\[[lindex $indices 0]:[lindex $indices end]\] "
  }
  lappend ports [get_name $pin]
  lappend declarations "  [get_property $pin direction] $range[get_name $pin];"
}
set wrapper $views/check_models_$corner.v
set file [open $wrapper w]
puts $file "module model_top ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $top block ([join [lmap port $ports { format {.%s(%s)} $port $port }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design model_top
port_context
set modelled [measure]

# every arc on both sides, each within its tolerance
set file [open $flat_file]
set flat {}
foreach line [split [string trim [read $file]] "\n"] { dict set flat {*}$line }
close $file
set misses 0
set differences {}
dict for {key value} $flat {
  if {![dict exists $modelled $key]} {
    puts "MISS $corner: flat timing has [join $key], the model has no such arc"
    incr misses
    continue
  }
  set difference [expr {[dict get $modelled $key] - $value}]
  dict set differences $key $difference
  set limit [dict get $tolerance [lindex $key 2]]
  if {abs($difference) > $limit} {
    puts [format "MISS %s: %s is %.4f ns in the model and %.4f ns flat, %.4f apart (tolerance %.3f)" \
      $corner [join $key] [dict get $modelled $key] $value $difference $limit]
    incr misses
  }
}
dict for {key value} $modelled {
  if {![dict exists $flat $key]} {
    puts "MISS $corner: the model has [join $key], flat timing has no such path"
    incr misses
  }
}
dict for {kind worst} [worst_by_kind $differences] {
  lassign $worst value key
  puts [format "%s %s: largest difference of model and flat %+.4f ns, at %s (%s), tolerance %.3f" \
    $corner $kind $value {*}[lrange $key 0 1] [dict get $tolerance $kind]]
}

if {$misses || ![dict size $flat]} {
  puts "model check: $misses misses in $model against $flat_file"
  exit 1
}
puts "model check passed: $model, [dict size $flat] figures at $corner"
