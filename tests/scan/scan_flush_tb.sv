// Scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int MAX_CYCLES = 8192;

  logic        clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  logic [15:0] pattern [MAX_CYCLES];
  int          cycles;
  string       pattern_file;
  string       trace_file;
  int          trace;

  // Tie the functional ports low and hold both resets
  ustka_rfe dut (
    .clk            (clk),
    .ctrl_clk       (ctrl_clk),
    .rst_n          (1'b0),
    .ctrl_rst_n     (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx_axis_tdata  ('0),
    .rx_axis_tkeep  ('0),
    .rx_axis_tuser  ('0),
    .rx_axis_tlast  (1'b0),
    .rx_axis_tvalid (1'b0),
    .rx_axis_tready (),
    .tx_axis_tdata  (),
    .tx_axis_tkeep  (),
    .tx_axis_tuser  (),
    .tx_axis_tlast  (),
    .tx_axis_tvalid (),
    .tx_axis_tready (1'b0),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0)
  );

  // Run both clocks at the 10 ns shift period, rising edges aligned
  always #5 clk = ~clk;
  always #5 ctrl_clk = ~ctrl_clk;

  // Record scan_out and present the next scan_in word at every falling edge
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "scan flush: +patterns, +trace and +cycles (at most %0d) are needed", MAX_CYCLES);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(trace, "%h\n", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 1000 == 0) begin
        $display("scan flush: cycle %0d of %0d", cycle, cycles);
      end
    end
    @(negedge clk);
    $fwrite(trace, "%h\n", scan_out);
    $fclose(trace);
    $display("scan flush: %0d shift cycles done", cycles);
    $finish;
  end

endmodule
