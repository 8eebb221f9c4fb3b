# Repair after routing with the layout tool's own command, sourced by flow/repair.tcl.
# It repairs on extracted wires in rounds, routes each round's changes and keeps
# only rounds that gain; finish_route then mends the markers left and counts them.

repair_routed_timing \
  -setup_margin $repair_setup_margin \
  -hold_margin $repair_hold_margin \
  -extract_args [list -ext_model_file $extract_rules] \
  -design_args [list -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set repair_violations [finish_route]
