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
except = [
  "u_context.k1_key[89]$_DFF_P_",
  "u_context.s1_key[89]$_DFF_P_",
  "u_context.u_update.direct_job[0][8]$_DFFE_PP_",
  "u_context.u_update.direct_job[1][8]$_DFFE_PP_",
  "u_context.u_update.entry_mtu_select[0]$_DFFE_PP_",
  "u_context.u_update.entry_mtu_select[1]$_DFFE_PP_",
  "u_context.u_update.entry_mtu_select[2]$_DFFE_PP_",
  "u_context.u_update.entry_mtu_select[3]$_DFFE_PP_",
  "u_context.u_update.entry_mtu_select[4]$_DFFE_PP_",
  "u_context.u_update.entry_mtu_select[5]$_DFFE_PP_",
  "u_context.u_update.entry_mtu_select[6]$_DFFE_PP_",
  "u_context.u_update.entry_mtu_select[7]$_DFFE_PP_",
  "u_context.u_update.job[8]$_DFFE_PP_",
  "u_context.u_update.overlap_drop$_SDFF_PP0_",
  "u_context.u_update.update_reject$_DFFE_PP_",
  "u_context.u_update.staged_job[0][8]$_DFFE_PP_",
  "u_context.u_update.staged_job[1][8]$_DFFE_PP_",
  "u_context.u_update.update_mtu_select$_DFFE_PP_",
  "u_ingress.u_header.a_user_q[9]$_DFF_P_",
  "u_ingress.u_header.first_mtu_select_q$_DFF_P_",
  "u_ingress.u_header.key_q[89]$_DFF_P_",
  "u_ingress.u_header.skid_user_q[9]$_DFF_P_",
  "u_regs.u_core.mtu_alt_q[0]$_SDFFE_PP0P_",
  "u_regs.u_core.mtu_alt_q[10]$_SDFFE_PP1P_",
  "u_regs.u_core.mtu_alt_q[1]$_SDFFE_PP0P_",
  "u_regs.u_core.mtu_alt_q[2]$_SDFFE_PP1P_",
  "u_regs.u_core.mtu_alt_q[3]$_SDFFE_PP1P_",
  "u_regs.u_core.mtu_alt_q[4]$_SDFFE_PP1P_",
  "u_regs.u_core.mtu_alt_q[5]$_SDFFE_PP0P_",
  "u_regs.u_core.mtu_alt_q[6]$_SDFFE_PP1P_",
  "u_regs.u_core.mtu_alt_q[7]$_SDFFE_PP1P_",
  "u_regs.u_core.mtu_alt_q[8]$_SDFFE_PP1P_",
  "u_regs.u_core.mtu_alt_q[9]$_SDFFE_PP0P_",
  "u_regs.u_core.overlap_drop_q$_SDFF_PP0_",
]
reason = "the ECOs add these 34 flops (3 for overlap rejection, 31 for the second MTU), each on an existing clock leaf and chain; no clock tree cell changes"

# Both ECOs together; the ECO stage fails an ECO that adds or resizes more than
# 300 cells or moves more than 1,000 on its own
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
