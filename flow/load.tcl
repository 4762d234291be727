source flow/config.tcl

proc read_kit {} {
  global tech_lef cell_lef macro_lef slow_libs fast_libs
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $macro_lef
  define_corners slow fast
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
}

proc load_stage {name} {
  global build_dir
  read_kit
  read_db $build_dir/$name.odb
}

proc read_constraints {mode {file ""}} {
  global sdc_func sdc_shift
  if {$file eq ""} { set file [expr {$mode eq "func" ? $sdc_func : $sdc_shift}] }
  read_sdc $file
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc block {} { return [ord::get_db_block] }

# the test access port's instance paths, which scan leaves out
proc scan_excluded {name} {
  global build_dir
  if {![info exists ::scan_excluded_paths]} {
    set file [open $build_dir/1_synth.scan_exclude]
    set ::scan_excluded_paths [split [string trim [read $file]] "\n"]
    close $file
  }
  foreach path $::scan_excluded_paths { if {[string first "$path." $name] == 0} { return 1 } }
  return 0
}

proc macro_insts {} {
  global macro_master
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend found $inst }
  }
  return $found
}

proc microns {value} { return [expr {$value / double([[block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[block] getDbUnitsPerMicron])}] }

# Scan enable is free while the flow repairs, and held like a scan input of both shifted clocks, so that its paths
# to the scan enables get the hold repair that shift mode needs. As in the shift constraints, each clock's delay
# applies to the flops of both clocks: the pclk-timed delay, launched at pclk's earlier mean arrival, binds hold at
# the later clk_pix flops. Setup is left to shift mode's 40 ns, since the functional period would only stall the
# repair on these paths. The functional constraints hold scan_en at 0.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  foreach clock {clk_pix pclk} {
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports scan_en] -add_delay
  }
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}

# Repair can string rebuffer cells in series on a side path, where they only add delay: remove every one that
# drives nothing but the next. remove_buffers gets a list only when there is one, because with none it strips
# every buffer, the clock tree too.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set sinks {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend sinks [[$iterm getInst] getName] }
    }
    if {[llength $sinks] == 1 && [string match rebuffer* [lindex $sinks 0]]} { lappend chained [$inst getName] }
  }
  if {[llength $chained]} { remove_buffers {*}$chained }
  return [llength $chained]
}
