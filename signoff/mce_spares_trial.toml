# Scratch configuration for the metal-only trial on a copy of release 1.4, run with --only, never released
include = "signoff/mce.limits.toml"
name = "mce-spares-trial"
design = "$build/mce_eco/src/design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/mce_eco/1_reference.v"
odb = "$build/mce_spare_trial/6_final.odb"
gds = "$build/mce_spare_trial/6_final.gds"

# Base layers: every cell, fill too, in its place, so the trial's connections are metal and via alone
[frozen]
start = "$build/mce_spare/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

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
reason = "scan flops are swapped in and chains stitched after the floorplan, and ECO 1's flop joins chain 4"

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

[power]
workload = "test=workload"

