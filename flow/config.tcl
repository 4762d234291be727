# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_lef $platform_dir/lef/$macro_master.lef
# The kit's macro views give A_DOUT a limit of 6.4e-14 pF, which is 64 fF written in farads. The flow reads
# copies in the build folder with the unit mended, so that repair does not stop on it.
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/flow/lib/${macro_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib build/flow/lib/${macro_master}_fast_1p32V_m55C.lib]
set site CoreSite
set row_height 3.78
set site_width 0.48
set manufacturing_grid 0.005

# design
set top nishio_bnr
set build_dir build/flow
set sdc_func constraints/nishio_bnr_func.sdc
set sdc_shift constraints/nishio_bnr_shift.sdc

# floorplan
set utilization 0.53
set utilization_growth 0.05
set die_aspect_ratio 0.5
set die_margin 40.0
# The outline fixed at RTL freeze: a 2:1 die, long side east-west, over a core that holds the frozen RTL's
# synthesized cells, their scan twins and the macros at 53%, in whole sites and rows, with the die margin on every
# side. The floorplan adopts it, and still reports the outline that the present netlist would give.
set core_size {3124.80 1519.56}
set die_size {3205.44 1602.72}

# macros, four rows of three, measured from the core's west edge
set macro_west_strip 110.0
set macro_column_gap 40.0
set macro_channel 100.0
set macro_halo 10.0
# the strip of an outer channel, beside the outer row's pins, where cells may stand
set macro_channel_strip 40.0
set bank_pattern *.g_bank*
set line_store_pattern *.u_store.*
set read_register_pattern {\.word\\?\[([0-9]+)\\?\]_reg$}
set macro_rows {
  N1 R0 {line_store 0} {line_store 1} {bank 6}
  N2 R0 {bank 0} {bank 1} {bank 2}
  S2 MX {bank 3} {bank 4} {bank 5}
  S1 MX {line_store 2} {line_store 3} {bank 7}
}

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_band_height 200.0

# scan
set scan_chain_clocks {clk_pix clk_pix clk_pix clk_pix clk_pix clk_pix clk_pix pclk}

# placement and routing
set signal_layers {Metal2 TopMetal1}
set flow_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The earliest that a register may be clocked against its clock's mean arrival when the tree taps it early: in
# shift mode scan_en makes every flop a port register, held by sign-off within 3% of the 40 ns period (1.2 ns).
set shift_tap_window 0.9

# repair after the tree
set hold_margin 0.1
# slew and capacitance margins (percent) of the repairs on the global route
set route_slew_margin 20
set route_cap_margin 20

# routing and finishing
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
