# Netlist ECO with the layout tool's own command, sourced by flow/eco.tcl.
# update_netlist pairs registers, macros and ports by name, proves which nets
# of the routed design still carry the new netlist's signals, and adds gates
# only where none does. It drops the wires of the nets that it changes and
# places new cells near their pins, not yet legally.

set eco_changed_nets [update_netlist $eco_netlist]
