# Base revision

design = "design.json"

[files]
synth = "build/ustka_rfe/1_synth.v"
def = "build/ustka_rfe/6_final.def"
gds = "build/ustka_rfe/6_final.gds"

[[allow]]
what = "unread_input"
names = ["rx_axis_tuser[9]", "rx_axis_tuser[10]", "rx_axis_tuser[11]", "rx_axis_tuser[12]", "rx_axis_tuser[13]", "rx_axis_tuser[14]", "rx_axis_tuser[15]"]
reason = "ingress sideband bits 15 to 9 are reserved and ignored in this revision"
