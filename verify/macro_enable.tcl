set run_dir $::env(POWER_DIR)
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

proc macro_name {path} {
  if {[regexp {g_bank\[(\d+)\]} $path match index]} { return "bank $index" }
  if {[regexp {g_buffer\[(\d+)\]} $path match index]} { return "line buffer $index" }
  return $path
}

# Each run counts, for every macro, its clock edges by the state of A_MEN, A_WEN and A_REN, and the pixel clock
# cycles in which A_MEN is high. A cycle with A_MEN high is an access only if A_CLK rises in it with A_WEN or
# A_REN high, so the two counts must be equal.
foreach workload {full quarter} {
  set file [open $run_dir/$workload.log]
  set lines [split [read $file] "\n"]
  close $file
  if {[lsearch -exact $lines PASS] < 0} { error "the $workload run did not pass" }

  set edges [dict create]
  set enables [dict create]
  foreach line $lines {
    if {[regexp {^MACRO_EDGES (\S+) (.*)$} $line match path counts]} { dict set edges [macro_name $path] $counts }
    if {[regexp {^MACRO_ENABLES (\S+) (\d+) (\d+)$} $line match path enabled unknown]} {
      dict set enables [macro_name $path] [list $enabled $unknown]
    }
  }
  if {[dict size $edges] != 12 || [dict size $enables] != 12} {
    error "the $workload run reports [dict size $edges] macros by edge and [dict size $enables] by enable, not 12"
  }

  puts "$workload rate: pixel clock cycles with A_MEN high, accesses, enabled cycles without an access"
  set workload_accesses 0
  set workload_idle 0
  foreach name [lsort -dictionary [dict keys $edges]] {
    set counts [dict get $edges $name]
    lassign [dict get $enables $name] enabled unknown
    set accesses [expr {[lindex $counts 5] + [lindex $counts 6] + [lindex $counts 7]}]
    set idle [expr {$enabled - $accesses}]
    puts [format "  %-14s %6d %6d %6d" $name $enabled $accesses $idle]
    incr workload_accesses $accesses
    incr workload_idle $idle
    if {$idle > 0} { miss "$workload rate: $name enabled in $idle cycles without a read or write" }
    if {$idle < 0} { miss "$workload rate: $name has more accesses than enabled cycles, so the counts disagree" }
    if {$unknown != 0} { miss "$workload rate: A_MEN of $name unknown in $unknown cycles" }
  }
  puts "FIGURE macro_idle_enables_$workload $workload_idle"
  if {$workload_accesses == 0} { miss "$workload rate: no macro access in the window" }
}

if {$misses == 0} {
  puts PASS
} else {
  puts FAIL
  exit 1
}
