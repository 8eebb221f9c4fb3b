// Context tag table

module rfe_context_tags
  import rfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [HASH_W-1:0] lookup_hash,
  output logic              match_any,
  output logic [CTX_W-1:0]  match_index,
  output logic              match_live,

  output logic              pick_valid,
  output logic [CTX_W-1:0]  pick_index,

  input  logic              allocate,
  input  logic              allocate_tagged,
  input  logic [HASH_W-1:0] allocate_hash,
  input  logic              verdict_clear,
  input  logic [CTX_W-1:0]  hit_index,

  input  logic              close_valid,
  input  logic [CTX_W-1:0]  close_index,
  input  logic              free_valid,
  input  logic [CTX_W-1:0]  free_index,
  input  logic              finish_valid,
  input  logic [CTX_W-1:0]  finish_index,

  input  logic [23:0]       timeout_tick,
  input  logic [3:0]        age_limit,
  output logic              expired_valid,
  output logic [CTX_W-1:0]  expired_index,
  output logic [8:0]        contexts_in_use
);

  logic [HASH_W-1:0]       tag [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0] tag_valid;
  logic [NUM_CONTEXTS-1:0] busy;
  logic [NUM_CONTEXTS-1:0] match;
  logic [NUM_CONTEXTS-1:0] expired;
  logic [NUM_CONTEXTS-1:0] candidate;
  logic [NUM_CONTEXTS-1:0] pick_onehot;
  logic                    tick;
  logic [23:0]             tick_count;

  // Find the lowest set bit of 256 in two levels of sixteen
  function automatic logic [CTX_W:0] lowest(input logic [NUM_CONTEXTS-1:0] bits);
    logic [15:0]     group_any;
    logic [3:0]      group_low [16];
    logic [3:0]      group;
    logic [CTX_W:0]  result;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[g*16 +: 16];
      group_low[g] = '0;
      for (int b = 15; b >= 0; b--) begin
        if (bits[g*16 + b])
          group_low[g] = 4'(b);
      end
    end
    group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g])
        group = 4'(g);
    end
    result = {|group_any, group, group_low[group]};
    return result;
  endfunction

  // Compare the key's hash with every live tag
  always_comb begin
    for (int i = 0; i < NUM_CONTEXTS; i++)
      match[i] = tag_valid[i] && (tag[i] == lookup_hash);
  end

  // Encode the single match
  logic [CTX_W-1:0] match_encoded;

  always_comb begin
    match_encoded = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      if (match[i])
        match_encoded = match_encoded | CTX_W'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_any   <= 1'b0;
      match_index <= '0;
    end else begin
      match_any   <= |match;
      match_index <= match_encoded;
    end
  end

  // Read the state of the registered match
  assign match_live = tag_valid[match_index];

  // Decode each index once for all entries
  function automatic logic [NUM_CONTEXTS-1:0] decode(input logic [CTX_W-1:0] index);
    logic [15:0]             high;
    logic [15:0]             low;
    logic [NUM_CONTEXTS-1:0] result;
    high = 16'b1 << index[7:4];
    low  = 16'b1 << index[3:0];
    for (int i = 0; i < NUM_CONTEXTS; i++)
      result[i] = high[i / 16] && low[i % 16];
    return result;
  endfunction

  logic [NUM_CONTEXTS-1:0] hit_onehot;
  logic [NUM_CONTEXTS-1:0] close_onehot;
  logic [NUM_CONTEXTS-1:0] free_onehot;
  logic [NUM_CONTEXTS-1:0] finish_onehot;

  assign pick_onehot      = pick_valid ? decode(pick_index) : '0;
  assign hit_onehot       = decode(hit_index);
  assign close_onehot     = close_valid ? decode(close_index) : '0;
  assign free_onehot      = free_valid ? decode(free_index) : '0;
  assign finish_onehot    = finish_valid ? decode(finish_index) : '0;

  // Pick a free context other than the current pick
  assign candidate = ~busy & ~pick_onehot;

  logic [CTX_W:0] next_pick;

  assign next_pick = lowest(candidate);

  // Keep a lone free context as the pick until it is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_index <= '0;
    end else if (next_pick[CTX_W] || allocate) begin
      pick_valid <= next_pick[CTX_W];
      pick_index <= next_pick[CTX_W-1:0];
    end
  end

  // Count the ageing tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick       <= 1'b0;
      tick_count <= '0;
    end else if (timeout_tick == '0) begin
      tick       <= 1'b0;
      tick_count <= '0;
    end else if (tick_count + 24'd1 >= timeout_tick) begin
      tick       <= 1'b1;
      tick_count <= '0;
    end else begin
      tick       <= 1'b0;
      tick_count <= tick_count + 24'd1;
    end
  end

  // Update each context
  for (genvar i = 0; i < NUM_CONTEXTS; i++) begin : g_entry
    logic take;
    logic clear_here;
    logic free_here;
    logic tag_clock;

    assign take           = allocate && pick_onehot[i];
    assign clear_here     = (verdict_clear && hit_onehot[i]) || close_onehot[i];
    assign free_here      = free_onehot[i] || finish_onehot[i];

    // Gate the tag's clock, which ticks only when the context is taken
    rfe_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    // Store the tag inverted, so that the flops' inverted output gives the true value
    logic [HASH_W-1:0] tag_inverted;

    always_ff @(posedge tag_clock) begin
      tag_inverted <= ~allocate_hash;
    end

    assign tag[i] = ~tag_inverted;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_valid[i] <= 1'b0;
        busy[i]      <= 1'b0;
      end else if (take) begin
        tag_valid[i] <= allocate_tagged;
        busy[i]      <= 1'b1;
      end else begin
        if (clear_here)
          tag_valid[i] <= 1'b0;
        if (free_here)
          busy[i] <= 1'b0;
      end
    end

    // Age starts again with each new owner; it is stored inverted and counts down
    logic       age_clock;
    logic [3:0] age_inverted;

    rfe_clock_gate u_age_gate (
      .clk         (clk),
      .enable      (take || (tick && tag_valid[i] && (age_inverted != 4'd0))),
      .test_enable (scan_en),
      .gated_clk   (age_clock)
    );

    always_ff @(posedge age_clock) begin
      age_inverted <= take ? 4'd15 : age_inverted - 4'd1;
    end

    assign expired[i] = tag_valid[i] && (age_limit != '0) && (age_inverted <= ~age_limit);
  end

  // Offer the lowest expired context to the timeout scan
  logic [CTX_W:0] next_expired;

  assign next_expired = lowest(expired);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expired_valid <= 1'b0;
      expired_index <= '0;
    end else begin
      expired_valid <= next_expired[CTX_W];
      expired_index <= next_expired[CTX_W-1:0];
    end
  end

  // Count busy contexts
  logic freed;
  logic finished;

  assign freed    = free_valid && busy[free_index];
  assign finished = finish_valid && busy[finish_index] && !(free_valid && (free_index == finish_index));

  always_ff @(posedge clk) begin
    if (!rst_n)
      contexts_in_use <= '0;
    else
      contexts_in_use <= contexts_in_use + 9'(allocate) - 9'(freed) - 9'(finished);
  end

endmodule
