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

  // Find the lowest set bit of sixteen
  function automatic logic [3:0] lowest_bit(input logic [15:0] bits);
    logic [3:0] result;
    result = '0;
    for (int b = 15; b >= 0; b--) begin
      if (bits[b])
        result = 4'(b);
    end
    return result;
  endfunction

  // Mark the lowest set bit of sixteen
  function automatic logic [15:0] first_bit(input logic [15:0] bits);
    logic [15:0] result;
    logic        below;
    below = 1'b0;
    for (int b = 0; b < 16; b++) begin
      result[b] = bits[b] && !below;
      below     = below || bits[b];
    end
    return result;
  endfunction

  // Take the configuration into local registers, which the age logic fans out to every entry
  logic [23:0] tick_period;
  logic [23:0] tick_last;
  logic [3:0]  age_threshold;
  logic        ageing_on;

  always_ff @(posedge clk) begin
    tick_period   <= timeout_tick;
    tick_last     <= tick_period - 24'd1;
    age_threshold <= ~age_limit;
    ageing_on     <= (age_limit != '0);
  end

  // Take the key's hash on arrival into one copy for each group of sixteen tags, which keeps the
  // fan-out of each copy local
  logic [HASH_W-1:0] lookup_copy [16];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++)
      lookup_copy[g] <= lookup_hash;
  end

  // Compare the hash with every live tag
  always_comb begin
    for (int i = 0; i < NUM_CONTEXTS; i++)
      match[i] = tag_valid[i] && (tag[i] == lookup_copy[i / 16]);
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

  assign hit_onehot    = decode(hit_index);
  assign close_onehot  = close_valid ? decode(close_index) : '0;
  assign free_onehot   = free_valid ? decode(free_index) : '0;
  assign finish_onehot = finish_valid ? decode(finish_index) : '0;

  // Pick a free context other than the current pick, which is also kept one-hot
  logic [15:0]             pick_group_any;
  logic [15:0]             pick_group_first;
  logic [3:0]              pick_group;
  logic [3:0]              pick_low [16];
  logic [15:0]             pick_first [16];
  logic [NUM_CONTEXTS-1:0] next_pick_onehot;

  assign candidate = ~busy & ~pick_onehot;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      pick_group_any[g] = |candidate[g*16 +: 16];
      pick_low[g]       = lowest_bit(candidate[g*16 +: 16]);
      pick_first[g]     = first_bit(candidate[g*16 +: 16]);
    end
    pick_group       = lowest_bit(pick_group_any);
    pick_group_first = first_bit(pick_group_any);
    for (int i = 0; i < NUM_CONTEXTS; i++)
      next_pick_onehot[i] = pick_group_first[i / 16] && pick_first[i / 16][i % 16];
  end

  // Keep a lone free context as the pick until it is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      pick_index  <= '0;
      pick_onehot <= '0;
    end else if ((|pick_group_any) || allocate) begin
      pick_valid  <= |pick_group_any;
      pick_index  <= {pick_group, pick_low[pick_group]};
      pick_onehot <= next_pick_onehot;
    end
  end

  // Count the ageing tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick       <= 1'b0;
      tick_count <= '0;
    end else if (tick_period == '0) begin
      tick       <= 1'b0;
      tick_count <= '0;
    end else if (tick_count >= tick_last) begin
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

    assign take       = allocate && pick_onehot[i];
    assign clear_here = (verdict_clear && hit_onehot[i]) || close_onehot[i];
    assign free_here  = free_onehot[i] || finish_onehot[i];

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

    assign expired[i] = tag_valid[i] && ageing_on && (age_inverted <= age_threshold);
  end

  // Register the expired bits by group of sixteen, then offer the lowest to the timeout scan; the
  // index is two cycles old, which the update stage allows for
  logic [15:0] expired_any;
  logic [3:0]  expired_low [16];
  logic [3:0]  expired_group;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      if (!rst_n)
        expired_any[g] <= 1'b0;
      else
        expired_any[g] <= |expired[g*16 +: 16];
      expired_low[g] <= lowest_bit(expired[g*16 +: 16]);
    end
  end

  assign expired_group = lowest_bit(expired_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expired_valid <= 1'b0;
      expired_index <= '0;
    end else begin
      expired_valid <= |expired_any;
      expired_index <= {expired_group, expired_low[expired_group]};
    end
  end

  // Count busy contexts; takes and releases are found by group of sixteen and counted two cycles late
  logic [15:0] freed_group;
  logic [15:0] finished_group;
  logic        allocated_1;
  logic        allocated_2;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      if (!rst_n) begin
        freed_group[g]    <= 1'b0;
        finished_group[g] <= 1'b0;
      end else begin
        freed_group[g]    <= |(busy[g*16 +: 16] & free_onehot[g*16 +: 16]);
        finished_group[g] <= |(busy[g*16 +: 16] & finish_onehot[g*16 +: 16] & ~free_onehot[g*16 +: 16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_1     <= 1'b0;
      allocated_2     <= 1'b0;
      contexts_in_use <= '0;
    end else begin
      allocated_1     <= allocate;
      allocated_2     <= allocated_1;
      contexts_in_use <= contexts_in_use + 9'(allocated_2) - 9'(|freed_group) - 9'(|finished_group);
    end
  end

endmodule
