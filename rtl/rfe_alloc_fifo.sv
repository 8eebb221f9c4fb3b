// Allocator queue

module rfe_alloc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [PTR_W-1:0]            read_q;
  logic [PTR_W-1:0]            write_q;
  logic [PTR_W:0]              count_q;

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q  <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (push)
        write_q <= write_q + 1'b1;
      if (pop)
        read_q <= read_q + 1'b1;
      count_q <= count_q + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);
    end
  end

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    rfe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_q == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= push_data;

    assign storage[i] = entry_q;
  end

  assign head  = storage[read_q];
  assign empty = (count_q == '0);
  assign full  = (count_q == (PTR_W + 1)'(DEPTH));

endmodule
