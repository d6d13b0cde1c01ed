# Release 1.4, spare cells on release 1.3: the same limits, release 1.3's RTL and bench, and release
# 1.3's layout as the start
include = "signoff/mce.limits.toml"
name = "mce-spares"
design = "$build/mce_eco/src/design.json"
patience = 4

[vars]
build = "build"

# Release 1.3's equivalence reference (flow/eco1.mk); the spares add no function
[files]
synth = "$build/mce_eco/1_reference.v"
odb = "$build/mce_spare/6_final.odb"
gds = "$build/mce_spare/6_final.gds"

[frozen]
start = "$build/mce_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spares_c*_flop_0"]
reason = "clock_tree counts every flop as a sink, and the 140 spare flops are new; their CLK is tied low within their cluster, so no clock reaches them (make check-spares)"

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

# Stage targets on the frozen figures (runs/, Spare cells on release 1.3)
# Added: 140 clusters of 14 spares and the tie that holds their inputs (specification, Spare cells). Nothing is removed, resized or
# moved.
[[goal]]
figure = "cells_added"
min = 2100
max = 2100

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 140 tie nets, any net that the router must route again for pin access, and the neighbours that
# it rewires where it clears its own violations around them. ECO 1 rewired 3.6 neighbours for each net
# it changed; the bound allows 12 rerouted nets for each tie net.
[[goal]]
figure = "nets_rerouted"
max = 1680
