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
