// Completion queue

module rfe_context_completion
  import rfe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [CTX_W-1:0] push_context,
  input  logic             pop,
  output logic             empty,
  output logic [CTX_W-1:0] head_context
);

  logic [CTX_W-1:0] entries [NUM_CONTEXTS];
  logic [CTX_W-1:0] write_pointer;
  logic [CTX_W-1:0] read_pointer;
  logic [CTX_W:0]   fill;

  // Store each index under a gated clock, one gate an entry
  for (genvar i = 0; i < NUM_CONTEXTS; i++) begin : g_entry
    logic entry_clock;

    rfe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == CTX_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    // Store the index inverted, so that the flops' inverted output gives the true value
    logic [CTX_W-1:0] entry_inverted;

    always_ff @(posedge entry_clock) begin
      entry_inverted <= ~push_context;
    end

    assign entries[i] = ~entry_inverted;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      fill <= fill + (CTX_W+1)'(push) - (CTX_W+1)'(pop);
    end
  end

  assign empty        = (fill == '0);
  assign head_context = entries[read_pointer];

endmodule
