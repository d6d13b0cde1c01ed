# Release 2.0: a new base layout of release 1.5's function with each memory's clock gated by its chip
# enable. The same limits; the RTL with ECO 1's, ECO 2's and the memory gate patches, and the bench with
# ECO 1's and ECO 2's (the bench files are locked). One extra bench holds the output across table accesses,
# another checks the weight upsampler's cases.
include = "signoff/mce.limits.toml"
name = "mce-r2"
design = "$build/mce_r2/src/design.json"
patience = 4

# The build folder that make passes, and the layout stage that is judged (CI judges the placed database)
[vars]
build = "build"
stage = "6_final"

[files]
synth = "$build/mce_r2/1_synth.v"
odb = "$build/mce_r2/$stage.odb"
gds = "$build/mce_r2/6_final.gds"

# A drop-in replacement for release 1.5: the same ports, pin places, pin order and outline
[frozen]
start = "$build/mce_eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/mce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_shift.sdc"]

# Memories
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched at placement, and reordered inside each chain by clock tap after the clock tree"

# Resets
[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
modes = ["func"]
reason = "asynchronous pixel reset, synchronized into pix_clk and into hclk"

[[crossing]]
scheme = "reset"
from = ["hresetn_q_reg"]
modes = ["func"]
reason = "bus reset, registered in hclk and synchronized into pix_clk for the programming registers"

# Bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q_reg", "u_bridge.ack_q_reg"]
reason = "four-phase request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr*", "u_bridge.hold_wdata*", "u_bridge.hold_write_reg"]
reason = "held stable for the whole handshake and copied in pix_clk only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["bridge_rdata*", "bridge_error_reg"]
reason = "read data and error held in pix_clk until the synchronized acknowledge lets hclk take them"

# Bus side
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] decides a transfer"

# Table accesses between frames while the last output beats are held, on the gated memories
[[extra_bench]]
top = "mce_stall_table_tb"
files = ["$build/mce_r2/src/tb/mce_ref_pkg.sv", "tb/mce_stall_table_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +hclk_phase_ps=1183", "+seed=3 +hclk_phase_ps=907", "+seed=4"]

# Weight upsampler cases at the ports against the model: the second frame after a pixel reset, V_STEP of half a
# block and more, a bad frame of short lines after a good frame, H_STEP above 32768, and grids outside the rules
# followed by a legal one; one run per case, and all five with the output held in a quarter of the cycles
[[extra_bench]]
top = "mce_upsample_cases_tb"
files = ["$build/mce_r2/src/tb/mce_ref_pkg.sv", "tb/mce_upsample_cases_tb.sv"]
plusargs = ["+case=reset +seed=1", "+case=vstep +seed=2", "+case=shortlines +seed=3 +hclk_phase_ps=1183",
            "+case=hstep +seed=4", "+seed=5 +out_gap_pct=25 +hclk_phase_ps=907", "+case=outside +seed=6"]

[power]
workload = "test=workload"

# Goals of release 2.0 (the specification, Power recovery): power in the workload, setup and hold margins
# no smaller than release 1.5's need (read on the extracted layout), and no more placed cells or cell area
# than release 1.5 (71,119 cells, 8,807 um2)
[[goal]]
figure = "power_mw"
max = 55.0

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "placed_cells"
max = 71119

[[goal]]
figure = "cell_area_um2"
max = 8807
