# Getxo-MCE block, the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x28 = 0.5
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram7_2048x39 = 3.0

[timing]
max_delay_ns = 1.176

# Clocks, functional
[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Clocks, scan shift
[[timing.clock]]
name = ["pix_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Pixel stream, west input and east output
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

# AHB-Lite, north edge
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput, two pixels per cycle within a frame
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1995

# Outline: the 3:2 die at 53% starting utilization, three classes
[[goal]]
figure = "die_area_um2"
max = 38700
