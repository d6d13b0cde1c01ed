# mce functional mode, in ps and fF

# Clocks
create_clock -name pix_clk -period 1176 [get_ports pix_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks pix_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {pix_clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode holds the scan enable and the test mode low, which keeps the reset synchronizers in
# circuit and the macros enabled.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram Liberty has a typical view only, so the macros take a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl

# Pixel stream, in at the west edge and out at the east edge
set pixel_inputs [get_ports {in_valid in_data[*] in_sof in_eol out_ready}]
set pixel_outputs [get_ports {in_ready out_valid out_data[*] out_sof out_eol}]
set pixel_clock [at_mean_arrival pix_clk]
set_input_delay {*}$pixel_clock -max 470 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0 $pixel_inputs
set_output_delay {*}$pixel_clock -max 530 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0 $pixel_outputs

# AHB-Lite, north edge
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp}]
set bus_clock [at_mean_arrival hclk]
set_input_delay {*}$bus_clock -max 1375 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 1375 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# Scan ports. Chain 0 holds the hclk registers, chains 1 to 7 the pixel registers.
set_input_delay {*}$bus_clock -max 235 [get_ports {scan_in[0]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$bus_clock -max 235 [get_ports {scan_out[0]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {scan_out[0]}]
set pixel_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pixel_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pixel_clock -max 235 $pixel_scan_inputs
set_input_delay {*}$pixel_clock -min 0 $pixel_scan_inputs
set_output_delay {*}$pixel_clock -max 235 $pixel_scan_outputs
set_output_delay {*}$pixel_clock -min 0 $pixel_scan_outputs

# Pixel reset
# pix_rst_n is asynchronous and enters each domain through a two-flop synchronizer. It is launched at the
# pixel clock edge so that the timer sees its paths, each path is held to one pixel period, and it has no hold
# check.
set_input_delay {*}$pixel_clock 0 [get_ports pix_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]

# Clock crossings
# hclk and pix_clk are asynchronous. The bridge holds its data steady while a request or acknowledge level
# passes a two-flop synchronizer, so each crossing path is held to one pixel period and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]
# The same holds for the acknowledge level and the read data going back to the bus side.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
