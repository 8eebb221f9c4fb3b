// Page release engine

module rfe_alloc_release
  import rfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              drop_valid,
  output logic              drop_ready,
  input  logic [PAGE_W-1:0] drop_head,
  input  logic              gather_valid,
  output logic              gather_ready,
  input  logic [PAGE_W-1:0] gather_head,

  output logic              link_valid,
  input  logic              link_ready,
  output logic [PAGE_W-1:0] link_page,
  input  logic              link_data_valid,
  input  logic [PAGE_W-1:0] link_data_page,
  input  logic [PAGE_W-1:0] link_data_next,
  input  logic              link_data_last,

  output logic                      free_valid,
  output logic [NUM_BANKS-1:0]      free_bank,
  output logic [SLOTS_PER_BANK-1:0] free_slot
);

  // Several chains are walked at once, because each link read takes three cycles to return.
  // Chains in progress are held to WALK_DEPTH, and each has at most one read in flight or one
  // successor waiting, so the successor queue never overflows.

  localparam int HEAD_DEPTH = 4;
  localparam int WALK_DEPTH = 4;
  localparam int WALK_W = $clog2(WALK_DEPTH) + 1;

  // Take one head a cycle, alternating when both sources ask
  logic                              prefer_drop_q;
  logic                              head_full;
  logic                              head_push;
  logic [PAGE_W-1:0]                 head_push_page;
  logic                              head_pop;
  logic [PAGE_W-1:0]                 head_page;
  logic                              head_empty;

  assign drop_ready   = rst_n && !head_full && (prefer_drop_q || !gather_valid);
  assign gather_ready = rst_n && !head_full && (!prefer_drop_q || !drop_valid);

  assign head_push      = (drop_valid && drop_ready) || (gather_valid && gather_ready);
  assign head_push_page = (drop_valid && drop_ready) ? drop_head : gather_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_drop_q <= 1'b0;
    end else begin
      if (drop_valid && gather_valid)
        prefer_drop_q <= !prefer_drop_q;
    end
  end

  rfe_alloc_fifo #(
    .WIDTH (PAGE_W),
    .DEPTH (HEAD_DEPTH)
  ) u_heads (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (head_push),
    .push_data   (head_push_page),
    .pop         (head_pop),
    .head        (head_page),
    .empty       (head_empty),
    .full        (head_full)
  );

  // Successors waiting for their link read
  logic                              next_push;
  logic                              next_pop;
  logic [PAGE_W-1:0]                 next_page;
  logic                              next_empty;
  logic                              next_full;

  assign next_push = link_data_valid && !link_data_last;

  rfe_alloc_fifo #(
    .WIDTH (PAGE_W),
    .DEPTH (WALK_DEPTH)
  ) u_next (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (next_push),
    .push_data   (link_data_next),
    .pop         (next_pop),
    .head        (next_page),
    .empty       (next_empty),
    .full        (next_full)
  );

  // Check the walk limit
  assert property (@(posedge clk) disable iff (!rst_n) !(next_push && next_full && !next_pop));

  // Issue link reads, successors first
  logic [WALK_W-1:0] walk_count_q;
  logic              start_walk;

  assign start_walk = next_empty && !head_empty && (walk_count_q < WALK_W'(WALK_DEPTH));
  assign link_valid = !next_empty || start_walk;
  assign link_page  = next_empty ? head_page : next_page;
  assign next_pop   = !next_empty && link_ready;
  assign head_pop   = start_walk && link_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      walk_count_q <= '0;
    else
      walk_count_q <= walk_count_q + WALK_W'(head_pop) - WALK_W'(link_data_valid && link_data_last);
  end

  // Free each page once its link is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_bank  <= '0;
    end else begin
      free_valid <= link_data_valid;
      for (int b = 0; b < NUM_BANKS; b++)
        free_bank[b] <= link_data_valid && (link_data_page[PAGE_W-1:SLOT_W] == BANK_W'(b));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS_PER_BANK; s++)
      free_slot[s] <= link_data_page[SLOT_W-1:0] == SLOT_W'(s);
  end

endmodule
