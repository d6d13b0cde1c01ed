# Release 1.5, ECO 2 in metal alone on release 1.4: the same limits, the RTL and bench with ECO 1's and
# ECO 2's patches, and release 1.4's layout as the start
include = "signoff/mce.limits.toml"
name = "mce-eco2"
design = "$build/mce_eco2/src/design.json"
patience = 4

[vars]
build = "build"

# Release 1.4's reference with the changed cones of the new synthesis (flow/eco2.mk)
[files]
synth = "$build/mce_eco2/1_reference.v"
odb = "$build/mce_eco2/6_final.odb"
gds = "$build/mce_eco2/6_final.gds"

# Metal alone: every cell of release 1.4, its place and the fill stay as they are
[frozen]
start = "$build/mce_spare/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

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
reason = "scan flops are swapped in and chains stitched after the floorplan, and ECO 1's flop joins chain 4; ECO 2 changes no chain"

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

# Stage targets on release 1.4's figures (runs/, ECO 2 in metal alone on release 1.4). The change
# reconnects existing spare cells, so no cell is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 38 nets whose pins the mapping changes (13 spare outputs, the address, state, reset and read data
# nets that gain or lose pins, and the six cut tie nets), the clock nets that the wide wire pass routes
# again (none), and the nets that the router rewires around them while it clears its own violations,
# clock nets with a non-default rule among them. ECO 1 rewired 3.6 other nets for each net it changed,
# so the bound is 38 x 4.6.
[[goal]]
figure = "nets_rerouted"
max = 175
