// Page release engine

module rfe_alloc_release
  import rfe_pkg::*;
#(
  parameter int WALK_DEPTH = 5,
  parameter int TAG_W = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           drop_valid,
  output logic                           drop_ready,
  input  logic [PAGE_W-1:0]              drop_head,
  input  logic [PAGE_W-1:0]              drop_tail,
  input  logic                           gather_valid,
  output logic                           gather_ready,
  input  logic [PAGE_W-1:0]              gather_head,

  output logic [1:0]                     link_valid,
  input  logic [1:0]                     link_ready,
  output logic [1:0][PAGE_W-1:0]         link_page,
  output logic [1:0]                     link_skip,
  output logic [1:0][TAG_W-1:0]          link_tag,
  output logic                           link_urgent,
  input  logic [1:0]                     link_data_valid,
  input  logic [1:0][TAG_W-1:0]          link_data_tag,
  input  logic [1:0][PAGE_W-1:0]         link_data_next,
  input  logic [1:0]                     link_data_last,

  output logic [1:0]                     free_valid,
  output logic [NUM_BANKS-1:0]           free_bank,
  output logic [1:0][SLOTS_PER_BANK-1:0] free_slot
);

  // Each chain in progress holds one walk entry with at most one link request outstanding. The
  // two link macros are requested separately, so a busy macro never holds back the other one, and
  // up to two pages a cycle are freed (one of each bank parity). A drop names its chain's tail,
  // whose page is freed without a link read.

  // Walk entries
  logic [WALK_DEPTH-1:0]             busy_q;
  logic [WALK_DEPTH-1:0]             wait_q;
  logic [WALK_DEPTH-1:0]             tail_known_q;
  logic [WALK_DEPTH-1:0][PAGE_W-1:0] page_q;
  logic [WALK_DEPTH-1:0][PAGE_W-1:0] tail_q;
  logic [WALK_DEPTH-1:0]             at_tail;

  // Mark entries that reached their tail
  always_comb begin
    for (int e = 0; e < WALK_DEPTH; e++)
      at_tail[e] = tail_known_q[e] && (page_q[e] == tail_q[e]);
  end

  // Take one head a cycle into the lowest idle entry, alternating when both sources ask
  logic                  prefer_drop_q;
  logic                  entry_idle;
  logic [TAG_W-1:0]      load_entry;
  logic                  load_drop;
  logic                  load_gather;
  logic                  load;

  always_comb begin
    entry_idle = 1'b0;
    load_entry = '0;
    for (int e = WALK_DEPTH - 1; e >= 0; e--) begin
      if (!busy_q[e]) begin
        entry_idle = 1'b1;
        load_entry = TAG_W'(e);
      end
    end
  end

  assign drop_ready   = rst_n && entry_idle && (prefer_drop_q || !gather_valid);
  assign gather_ready = rst_n && entry_idle && (!prefer_drop_q || !drop_valid);
  assign load_drop    = drop_valid && drop_ready;
  assign load_gather  = gather_valid && gather_ready;
  assign load         = load_drop || load_gather;

  always_ff @(posedge clk) begin
    if (!rst_n)
      prefer_drop_q <= 1'b0;
    else if (drop_valid && gather_valid)
      prefer_drop_q <= !prefer_drop_q;
  end

  // Request the next entry of each macro in turn among the waiting entries
  logic [1:0][TAG_W-1:0]      turn_q;
  logic [1:0]                 pick_valid;
  logic [1:0][TAG_W-1:0]      pick_tag;
  logic [1:0]                 pick_take;
  logic [1:0][WALK_DEPTH-1:0] candidates;
  logic [1:0][WALK_DEPTH-1:0] later;
  logic [1:0]                 later_valid;
  logic [1:0][TAG_W-1:0]      later_tag;
  logic [1:0][TAG_W-1:0]      first_tag;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int e = 0; e < WALK_DEPTH; e++) begin
        candidates[m][e] = busy_q[e] && !wait_q[e] && (page_q[e][SLOT_W] == m[0]);
        later[m][e]      = candidates[m][e] && (TAG_W'(e) >= turn_q[m]);
      end

      later_valid[m] = 1'b0;
      later_tag[m]   = '0;
      first_tag[m]   = '0;
      for (int e = WALK_DEPTH - 1; e >= 0; e--) begin
        if (later[m][e]) begin
          later_valid[m] = 1'b1;
          later_tag[m]   = TAG_W'(e);
        end
        if (candidates[m][e])
          first_tag[m] = TAG_W'(e);
      end

      pick_valid[m] = |candidates[m];
      pick_tag[m]   = later_valid[m] ? later_tag[m] : first_tag[m];
      link_page[m]  = page_q[pick_tag[m]];
      link_skip[m]  = at_tail[pick_tag[m]];
      pick_take[m]  = pick_valid[m] && link_ready[m];
    end
  end

  assign link_valid = pick_valid;
  assign link_tag   = pick_tag;

  // Ask for the link macros ahead of the gather while a drop waits for a walk entry, because a
  // waiting drop holds up the context update and so the ingress
  assign link_urgent = drop_valid && !entry_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (pick_take[m])
          turn_q[m] <= pick_tag[m] + 1'b1;
      end
    end
  end

  // Check that the two macros never answer for one entry
  assert property (@(posedge clk) disable iff (!rst_n)
    !(link_data_valid[0] && link_data_valid[1] && (link_data_tag[0] == link_data_tag[1])));

  // Load heads, hold picked entries, and follow each returned link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      wait_q <= '0;
    end else begin
      for (int e = 0; e < WALK_DEPTH; e++) begin
        if (load && (load_entry == TAG_W'(e)))
          busy_q[e] <= 1'b1;
        for (int m = 0; m < 2; m++) begin
          if (pick_take[m] && (pick_tag[m] == TAG_W'(e)))
            wait_q[e] <= 1'b1;
          if (link_data_valid[m] && (link_data_tag[m] == TAG_W'(e))) begin
            wait_q[e] <= 1'b0;
            if (link_data_last[m])
              busy_q[e] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WALK_DEPTH; e++) begin
      if (load && (load_entry == TAG_W'(e))) begin
        page_q[e]       <= load_drop ? drop_head : gather_head;
        tail_q[e]       <= drop_tail;
        tail_known_q[e] <= load_drop;
      end
      for (int m = 0; m < 2; m++) begin
        if (link_data_valid[m] && (link_data_tag[m] == TAG_W'(e)))
          page_q[e] <= link_data_next[m];
      end
    end
  end

  // Free each page as its link returns, from the entry that still holds it
  logic [1:0][PAGE_W-1:0] free_page;

  always_comb begin
    free_bank = '0;
    for (int m = 0; m < 2; m++) begin
      free_page[m]  = '0;
      for (int e = 0; e < WALK_DEPTH; e++) begin
        if (link_data_tag[m] == TAG_W'(e))
          free_page[m] = page_q[e];
      end
      free_valid[m] = link_data_valid[m];
      free_slot[m]  = '0;
      free_slot[m][free_page[m][SLOT_W-1:0]] = 1'b1;
    end
    for (int b = 0; b < NUM_BANKS; b++)
      free_bank[b] = free_valid[b % 2] && (free_page[b % 2][PAGE_W-1:SLOT_W] == BANK_W'(b));
  end

endmodule
