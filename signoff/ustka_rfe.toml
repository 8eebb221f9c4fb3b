# Ustka-RFE sign-off

# The limits, then the files and items of the revision: base, or eco with both ECOs
include = ["signoff/ustka_rfe.limits.toml", "signoff/ustka_rfe.$variant.toml"]
name = "ustka_rfe-$variant"

# Every tool time-out tripled for about 180,000 placed cells
patience = 3

# ctrl_clk is divided by two from clk outside the block, with rising edges aligned
related_clocks = [["clk", "ctrl_clk"]]

[vars]
variant = "base"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ustka_rfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ustka_rfe_shift.sdc"]

# Memories, with the project's own models because the kit ships none for fakeram7_64x256 and its other models OR the written word into the old one
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted at any time and passes a three-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
modes = ["func"]
reason = "the control reset is asserted at any time and passes a three-flop synchronizer on ctrl_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "the synchronizer flops stay off the scan chains, so each reset reaches its synchronizer in shift mode as it does in functional mode"

# Inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no writable register has a bit above 23, so the top byte lane of a write is dropped"
