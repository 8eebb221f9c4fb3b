# Ustka-RFE synthesis margin

# Build the netlist for 70 ps more setup uncertainty than sign-off uses. Synthesis
# does not see the scan flops that replace its flops after the floorplan, nor the
# wires between the units, and it spends any slack it sees on area.
set_clock_uncertainty -setup 92 [get_clocks clk]
