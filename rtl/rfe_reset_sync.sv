// Reset synchronizer

module rfe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic rst_early_n
);

  // Assertion and release both pass through three plain flops. An asynchronous
  // clear would reach the synchronously reset registers at an arbitrary time
  // within the cycle and could leave them partly reset.
  logic [2:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_in_n};
  end

  // The first two flops are the synchronizer, and the third delays the reset
  // by one cycle, so the second one's output tells a cycle ahead that the
  // reset is coming.
  assign rst_out_n   = stages[2];
  assign rst_early_n = stages[1];

endmodule
