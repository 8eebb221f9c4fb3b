# ECO revision: overlap rejection and the second egress MTU, applied by script
# to the base's routed database. make eco-src writes the design description of
# the patched copy.

design = "build/eco/design.json"

[files]
synth = "build/ustka_rfe_eco2/1_synth.v"
def = "build/ustka_rfe_eco2/6_final.def"
gds = "build/ustka_rfe_eco2/6_final.gds"

# Everything but the changed logic and the cells that carry it stays as routed
[frozen]
start = "build/ustka_rfe/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# Both ECOs together; each ECO's own figures come from its stage's report
[[goal]]
figure = "eco_cells_added_resized"
value = "cells_added + cells_resized"
max = 600

[[goal]]
figure = "cells_moved"
max = 2000

[[allow]]
what = "unread_input"
names = ["rx_axis_tuser[10]", "rx_axis_tuser[11]", "rx_axis_tuser[12]", "rx_axis_tuser[13]", "rx_axis_tuser[14]", "rx_axis_tuser[15]"]
reason = "ingress sideband bits 15 to 10 are reserved and ignored; bit 9 selects the second egress MTU"
