# floorplan
set site unithd
set row_height 2.72
set site_width 0.46
set core_margin_x 9.66
set core_margin_y 10.88
set quadrant_channel 40.0
set quadrant_edge 40.0

# Bands of 200 and 90 um overflowed in global routing around the middle of the strip, where the
# event builder sits and the write buses come down. These heights route without overflow.
set band_height 260.0
set bottom_band_height 150.0

set sram_channel 40.0
set column_strip_height 10.88
set home_banks {0 1 3 5}
set control_width_min 200.0

# the memory's top edge goes 0.8 um above a multiple of 6.9 um, where its pins route
set sram_grid 6.9
set sram_grid_offset 0.8

# macros
set macro_halo 5.0
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# pins
set edge_pin_layer met2
set side_pin_layer met3
set side_pin_pitch 8.16
set bottom_pin_pitch 7.36
set clock_pin_height 20.4

# power grid
set rail_width 0.48
# Straps of 1.6 um dropped 2.46% on VDD at the top edge, most of it on the met4 straps that carry
# the supply up from the bottom edge past the memories, against the top's 2%.
set strap_width 3.2
set met4_pitch 27.14
set met4_offset 13.57
set met5_width 3.2
set met5_spacing 1.6
set met5_pitch 54.4
set quadrant_grid_halo 2.0

# placement, with room left between cells for the buses that pass the event builder
set place_density 0.40
set port_buffer sky130_fd_sc_hd__buf_4

# scan chains 0 to 2 on each clock, in chain order
set scan_chains {clk clk ring_clk}

# routing
set signal_layers met1-met5
# The global router routes every clock net first within this range. About 1,000 clock nets
# overflow met4 and met5 alone, so the range keeps met3. The trunk and its splits are not routed
# here, since trunk_wires.tcl lays them on met5 across and met4 up and down.
set clock_layers met3-met5
set met1_adjustment 0.5
set upper_adjustment 0.2

# repair after the tree and at global route, with margins for the extracted wires
set hold_margin 0.05
set setup_margin 0.3
set electrical_margin 30
set delay_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}

# antennas
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_ratio_margin 30
set antenna_rounds 5

# detailed route
set route_end_iteration 64
set route_setup_margin 0.05

# fill
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
