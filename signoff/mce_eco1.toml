# ECO 1 on release 1.2: the same limits, the patched RTL and bench, and the frozen layout's start
include = "signoff/mce.limits.toml"
name = "mce-eco1"
design = "$build/mce_eco/src/design.json"
patience = 4

[vars]
build = "build"

# The equivalence reference is the frozen synthesis with the changed registers' cones from the synthesis
# of the patched RTL (flow/eco1.mk)
[files]
synth = "$build/mce_eco/1_reference.v"
odb = "$build/mce_eco/6_final.odb"
gds = "$build/mce_eco/6_final.gds"

[frozen]
start = "$build/mce/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.table_reject_q_reg"]
reason = "the ECO's own flop, STATUS.TABLE_REJECT, is a new sink on a leaf of the pix_clk tree"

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
reason = "scan flops are swapped in and chains stitched after the floorplan, and the ECO's flop joins chain 1 or 4"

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

# ECO targets on the frozen figures, from the patch (runs/, ECO 1 on release 1.2)
# Added: the STATUS.TABLE_REJECT flop and its 11 gates, 68 port buffers and one repeater; the ID change
# swaps two gates' connections and adds none. Nothing is removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 81

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 177 nets change pins (176 of the patch and the clock net routed again beside reg_addr[0]), and the
# router rewires some neighbours while it connects them (637 on the trial layout). The bound keeps the
# rewired share under 1.5% of the 69,737 nets.
[[goal]]
figure = "nets_rerouted"
max = 1000
