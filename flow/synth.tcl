yosys -import

set top nishio_bnr
set build_dir build/flow
set rtl_files $::env(RTL_FILES)
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_lib $kit_lib/${macro_master}_slow_1p08V_125C.lib
set scan_exclude_modules {bnr_tap}

# kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib $macro_lib

read_slang --keep-hierarchy --top $top {*}$rtl_files
hierarchy -check -top $top

# the wrapped clock gates and the macros have no load that yosys can see through
setattr -set keep 1 t:sg13g2_slgcp_1 t:$macro_master

# scan leaves the test access port out; slang names each module copy after its instance path
set excluded_paths {}
foreach module [tee -q -s result.string select -list-mod =A:*] {
  foreach name $scan_exclude_modules {
    set prefix "$name\$$top."
    if {[string match $prefix* $module]} { lappend excluded_paths [string range $module [string length $prefix] end] }
  }
}
set excluded [open $build_dir/1_synth.scan_exclude w]
puts $excluded [join $excluded_paths "\n"]
close $excluded

# parallel-prefix carries for the accumulators and the multipliers' final adders
synth -flatten -top $top -extra-map +/choices/kogge-stone.v -run :fine
synth -top $top -extra-map +/choices/kogge-stone.v -run fine:check

# Register clock gates. Their enable is the register's load enable, so their test enable is scan_en: open for
# shift, and in capture and in test mode they keep the register's function. On test_mode they would load every
# gated register on every edge in test mode, where register and table access must still work. The test access
# port is not scanned, so its gates take no test enable at all.
setattr -set rtl_gate 1 t:sg13g2_slgcp_1
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 4
yosys cd $top
set unscanned_gates {}
foreach path $excluded_paths {
  lappend unscanned_gates {*}[tee -q -s result.string select -list w:$path.* %ci:+\[Q\] %ci:+\[C\] %ci:+\[GCLK\] \
    t:sg13g2_slgcp_1 %i]
}
foreach cell [tee -q -s result.string select -list t:sg13g2_slgcp_1 a:rtl_gate %d] {
  set test_enable [expr {$cell in $unscanned_gates ? "1'b0" : "scan_en"}]
  connect -port [lindex [split $cell /] end] SCE $test_enable
}
yosys cd
setattr -unset rtl_gate t:sg13g2_slgcp_1

# flops keep the name of the register they hold
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# ABC's own delay script with gate sizing, at the slow corner. The target of 7 ns leaves 1.4 ns of the pixel clock
# for wires, uncertainty, setup and derates.
setundef -zero
set constraints [open $build_dir/1_synth.abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_2"
puts $constraints "set_load 10"
close $constraints
abc -liberty $cell_lib {*}$dont_use_args -constr $build_dir/1_synth.abc.constr -D 7000

splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $build_dir/1_synth.check.txt check
check -assert -mapped

# size, and size without buffers and ties
tee -o $build_dir/1_synth.stat.txt stat -liberty $cell_lib -liberty $macro_lib
tee -o $build_dir/1_synth.stat_logic.txt stat -liberty $cell_lib -liberty $macro_lib \
  t:* t:sg13g2_buf_* %d t:sg13g2_tiehi %d t:sg13g2_tielo %d

write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
