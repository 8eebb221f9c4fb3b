# Ustka-RFE scan shift mode

set shift_period 10000.0

# Core clock at the shift rate
create_clock -name clk -period $shift_period [get_ports clk]

# Control clock at the same rate, with its rising edges on those of clk
create_clock -name ctrl_clk -period $shift_period [get_ports ctrl_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Margins
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories by 10% because their Liberty is a typical view alone
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# Hold scan_en high so that every flop loads its scan input and every clock gate stays open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers, 30% of the shift period
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ctrl_arrival [at_mean_arrival ctrl_clk]
set port_budget [expr {0.3 * $shift_period}]

# Ingress and egress streams
set core_inputs [get_ports {rx_axis_tdata* rx_axis_tkeep* rx_axis_tuser* rx_axis_tlast rx_axis_tvalid tx_axis_tready}]
set core_outputs [get_ports {rx_axis_tready tx_axis_tdata* tx_axis_tkeep* tx_axis_tuser* tx_axis_tlast tx_axis_tvalid}]
set_input_delay {*}$core_arrival -max $port_budget $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max $port_budget $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# Register port on ctrl_clk
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$ctrl_arrival -max $port_budget $axil_inputs
set_input_delay {*}$ctrl_arrival -min 0 $axil_inputs
set_output_delay {*}$ctrl_arrival -max $port_budget $axil_outputs
set_output_delay {*}$ctrl_arrival -min 0 $axil_outputs

# Scan ports
set_input_delay {*}$core_arrival -max $port_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_arrival -max $port_budget [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# Resets
set core_reset [get_ports rst_n]
set ctrl_reset [get_ports ctrl_rst_n]

# Bound rst_n to one shift period, because it is asserted at any time and only enters the first stage of its three-flop synchronizer
set_max_delay $shift_period -ignore_clock_latency -from $core_reset
# Drop the hold check on rst_n, which has no phase relation to clk
set_false_path -hold -from $core_reset

# Bound ctrl_rst_n to one shift period, because it is asserted at any time and only enters the first stage of its three-flop synchronizer
set_max_delay $shift_period -ignore_clock_latency -from $ctrl_reset
# Drop the hold check on ctrl_rst_n, which has no phase relation to ctrl_clk
set_false_path -hold -from $ctrl_reset
