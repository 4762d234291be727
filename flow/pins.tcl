source flow/load.tcl
load_stage 3_macros

set core [[block] getCoreArea]
set middle [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set band_low [expr {$middle - $pin_band_height / 2}]
set band_high [expr {$middle + $pin_band_height / 2}]

# the pixel stream enters west and leaves east at the height of the central band
set_io_pin_constraint -pin_names [get_ports {clk_pix rst_pix_n in_*}] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [get_ports out_*] -region right:$band_low-$band_high

# control and test pins on the south edge under the east region
set master [[ord::get_db] findMaster $macro_master]
set east_start [expr {[microns [$core xMin]] + $macro_west_strip + 3 * [microns [$master getWidth]] + 2 * $macro_column_gap}]
set east_end [microns [$core xMax]]
set_io_pin_constraint -pin_names [get_ports {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr
  tck trst_n tms tdi tdo test_mode scan_en scan_in* scan_out*}] -region bottom:$east_start-$east_end

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

save_stage 4_pins
