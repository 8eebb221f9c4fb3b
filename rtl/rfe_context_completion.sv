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
  output logic             head_ready,
  output logic [CTX_W-1:0] head_context
);

  logic [CTX_W-1:0] entries [NUM_CONTEXTS];
  logic [CTX_W-1:0] write_pointer;
  logic [CTX_W:0]   fill;
  logic             push_1;
  logic [CTX_W-1:0] push_context_1;

  // Take each push into a register first; the queue counts as not empty from the push on
  always_ff @(posedge clk) begin
    if (!rst_n)
      push_1 <= 1'b0;
    else
      push_1 <= push;
  end

  always_ff @(posedge clk) begin
    push_context_1 <= push_context;
  end

  // Store each index under a gated clock, one gate an entry
  for (genvar i = 0; i < NUM_CONTEXTS; i++) begin : g_entry
    logic entry_clock;

    rfe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_1 && (write_pointer == CTX_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    // Store the index inverted, so that the flops' inverted output gives the true value
    logic [CTX_W-1:0] entry_inverted;

    always_ff @(posedge entry_clock) begin
      entry_inverted <= ~push_context_1;
    end

    assign entries[i] = ~entry_inverted;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fill          <= '0;
    end else begin
      if (push_1)
        write_pointer <= write_pointer + 1'b1;
      fill <= fill + (CTX_W+1)'(push_1) - (CTX_W+1)'(pop);
    end
  end

  assign empty = (fill == '0) && !push_1;

  // Read the entries ahead of the head through two registered levels of sixteen, one a cycle, into
  // a ring of four; a fetch takes two cycles, so the ring lets the head leave every cycle
  localparam int BUFFER_DEPTH = 4;

  logic [CTX_W-1:0] fetch_pointer;
  logic [CTX_W:0]   unfetched;
  logic             fetch;
  logic             level_valid;
  logic [3:0]       level_group;
  logic [CTX_W-1:0] group_head [16];
  logic [CTX_W-1:0] buffer [BUFFER_DEPTH];
  logic [1:0]       buffer_write;
  logic [1:0]       buffer_read;
  logic [2:0]       buffer_count;

  assign fetch = (unfetched != '0) && ((buffer_count + 3'(level_valid)) < 3'(BUFFER_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pointer <= '0;
      unfetched     <= '0;
      level_valid   <= 1'b0;
      buffer_write  <= '0;
      buffer_read   <= '0;
      buffer_count  <= '0;
    end else begin
      if (fetch)
        fetch_pointer <= fetch_pointer + 1'b1;
      if (level_valid)
        buffer_write <= buffer_write + 2'd1;
      if (pop)
        buffer_read <= buffer_read + 2'd1;
      unfetched    <= unfetched + (CTX_W+1)'(push_1) - (CTX_W+1)'(fetch);
      level_valid  <= fetch;
      buffer_count <= buffer_count + 3'(level_valid) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++)
      group_head[g] <= entries[{4'(g), fetch_pointer[3:0]}];
    level_group <= fetch_pointer[7:4];
    if (level_valid)
      buffer[buffer_write] <= group_head[level_group];
  end

  assign head_context = buffer[buffer_read];
  assign head_ready   = (buffer_count != '0);

endmodule
