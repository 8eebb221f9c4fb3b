// Four-state reset check

`timescale 1ns/1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         ctrl_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;

  logic [255:0] rx_axis_tdata = '0;
  logic [31:0]  rx_axis_tkeep = '0;
  logic [15:0]  rx_axis_tuser = '0;
  logic         rx_axis_tlast = 1'b0;
  logic         rx_axis_tvalid = 1'b0;
  logic         rx_axis_tready;
  logic [255:0] tx_axis_tdata;
  logic [31:0]  tx_axis_tkeep;
  logic [15:0]  tx_axis_tuser;
  logic         tx_axis_tlast;
  logic         tx_axis_tvalid;
  logic         tx_axis_tready = 1'b1;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ustka_rfe dut (.*);

  // Generate clk and ctrl_clk with rising edges aligned
  always #0.37035 clk = ~clk;

  always @(posedge clk) ctrl_clk <= ~ctrl_clk;

  // Check every valid and ready output, and the qualifiers of a transfer that is offered
  task automatic check_controls(input string when);
    logic [6:0] controls;
    controls = {rx_axis_tready, tx_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                s_axil_arready, s_axil_rvalid};
    if ($isunknown(controls)) begin
      $display("reset check: FAIL, a valid or ready output is unknown %s: %b", when, controls);
      $finish;
    end
    if (tx_axis_tvalid === 1'b1 && $isunknown({tx_axis_tlast, tx_axis_tkeep, tx_axis_tuser})) begin
      $display("reset check: FAIL, tx_axis_tlast, tkeep or tuser unknown with tvalid %s", when);
      $finish;
    end
    if ((s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) || (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp))) begin
      $display("reset check: FAIL, an AXI4-Lite response unknown with its valid %s", when);
      $finish;
    end
  endtask

  // Hold the design's assertions off until the reset synchronizers have cleared the
  // unknown start state, since a reset that is itself unknown does not disable them
  initial begin
    $assertoff(0);
    $display("reset check: holding both resets for 20 cycles from an unknown state");
    repeat (20) @(posedge clk);
    #0.1 check_controls("during reset");
    $display("reset check: releasing both resets");
    $asserton(0);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (200) begin
      @(posedge clk);
      #0.1 check_controls("after reset");
    end
    $display("reset check: PASS, no control output unknown in 200 cycles after reset");
    $finish;
  end

endmodule
