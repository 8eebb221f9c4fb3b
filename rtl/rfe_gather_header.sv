// Gather outer header slots

module rfe_gather_header
  import rfe_pkg::*;
#(
  parameter int SLOTS     = 2,
  parameter int SLOT_BITS = $clog2(SLOTS)
)
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   expect_valid,
  input  logic                   expect_skip,
  input  logic [SLOT_BITS-1:0]   expect_slot,
  input  logic                   expect_v6,
  output logic [2:0]             expect_count,
  output logic                   header_taken,

  input  logic                   header_valid,
  input  logic [HDR_W-1:0]       header,

  input  logic [SLOTS-1:0]             slot_clear,
  output logic [SLOTS-1:0]             slot_ready,
  output logic [SLOTS-1:0][479:0]      slot_header,
  output logic [SLOTS-1:0][1:0][15:0]  slot_checksum_base,
  output logic [SLOTS-1:0][15:0]       slot_address_sum,
  output logic [SLOTS-1:0]             slot_copy_ready,
  output logic [SLOTS-1:0][5:0]        slot_copy_bytes,
  output logic [SLOTS-1:0][479:0]      slot_copy_header,
  output logic [SLOTS-1:0][1:0][15:0]  slot_copy_checksum_base
);

  // Land the header before any logic, it comes from the far side of the die
  logic         arrive_valid;
  logic [479:0] arrive_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= header_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      arrive_header <= header[479:0];
    end
  end

  // Jobs whose header is still to come, in job order
  logic [3:0]      queue_skip;
  logic [3:0][SLOT_BITS-1:0] queue_slot;
  logic [3:0]      queue_v6;
  logic [1:0]      queue_write;
  logic [1:0]      queue_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write  <= '0;
      queue_read   <= '0;
      expect_count <= '0;
    end else begin
      if (expect_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (arrive_valid) begin
        queue_read <= queue_read + 2'd1;
      end
      expect_count <= expect_count + {2'd0, expect_valid} - {2'd0, arrive_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (expect_valid) begin
      queue_skip[queue_write]  <= expect_skip;
      queue_slot[queue_write]  <= expect_slot;
      queue_v6[queue_write]    <= expect_v6;
    end
  end

  // Add four words, then wrap the carry bits back into bit 0. The wrap is chosen from two
  // sums formed side by side, because a second add in series would not fit the cycle
  function automatic logic [15:0] add_four(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c,
                                           input logic [15:0] d);
    logic [17:0] plain;
    logic [16:0] wrapped;
    logic [15:0] plus_one;
    plain    = {2'd0, a} + {2'd0, b} + {2'd0, c} + {2'd0, d};
    wrapped  = {1'b0, plain[15:0]} + {15'd0, plain[17:16]};
    plus_one = plain[15:0] + {14'd0, plain[17:16]} + 16'd1;
    return wrapped[16] ? plus_one : wrapped[15:0];
  endfunction

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] plain;
    logic [15:0] plus_one;
    plain    = {1'b0, a} + {1'b0, b};
    plus_one = a + b + 16'd1;
    return plain[16] ? plus_one : plain[15:0];
  endfunction

  // Header words, big-endian
  logic [29:0][15:0] words;

  always_comb begin
    for (int i = 0; i < 30; i++) begin
      words[i] = {arrive_header[16*i +: 8], arrive_header[16*i+8 +: 8]};
    end
  end

  // Leave out length, flags and checksum; the stored header is zero beyond its length
  logic [31:0][15:0] checksum_words;

  always_comb begin
    checksum_words = '0;
    for (int i = 0; i < 30; i++) begin
      if (i == 1 || i == 5) begin
        checksum_words[i] = 16'h0000;
      end else if (i == 3) begin
        checksum_words[i] = {words[i][15:14], 14'd0};
      end else begin
        checksum_words[i] = words[i];
      end
    end
  end

  // Sum groups of four words. The first address group holds the IPv4 source and destination
  logic [7:0][15:0] checksum_group;
  logic [3:0][15:0] address_group;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      checksum_group[g] = add_four(checksum_words[4*g], checksum_words[4*g+1], checksum_words[4*g+2],
                                   checksum_words[4*g+3]);
    end
    address_group[0] = add_four(words[6], words[7], words[8], words[9]);
    address_group[1] = add_four(words[4], words[5], words[10], words[11]);
    address_group[2] = add_four(words[12], words[13], words[14], words[15]);
    address_group[3] = add_four(words[16], words[17], words[18], words[19]);
  end

  // Count the headers that reach a slot
  assign header_taken = arrive_valid && !queue_skip[queue_read];

  // Group sums, then the slot's sums
  logic             stage_1;
  logic [SLOT_BITS-1:0] slot_1;
  logic             v6_1;
  logic [7:0][15:0] checksum_1;
  logic [3:0][15:0] address_1;
  logic [15:0]      fixed_1;
  logic [3:0][15:0] address_terms;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
    end else begin
      stage_1 <= arrive_valid && !queue_skip[queue_read];
    end
  end

  always_ff @(posedge clk) begin
    slot_1     <= queue_slot[queue_read];
    v6_1       <= queue_v6[queue_read];
    checksum_1 <= checksum_group;
    address_1  <= address_group;
    fixed_1    <= add_four({words[0][15:12], 4'd0, words[0][7:0]}, words[2], {words[3][15:14], 14'd0}, words[4]);
  end

  // Add only the IPv4 addresses for an IPv4 header
  always_comb begin
    address_terms[0] = address_1[0];
    for (int g = 1; g < 4; g++) begin
      address_terms[g] = v6_1 ? address_1[g] : 16'h0000;
    end
  end

  // Slot contents
  logic [SLOTS-1:0]       slot_walk;
  logic [SLOTS-1:0][15:0] slot_fixed_sum;
  logic [SLOTS-1:0][7:0]  copy_first_byte;
  logic [SLOTS-1:0][39:0][7:0] copy_options;
  logic             arrive_walk;

  // Walk the options of an IPv4 header longer than 20 bytes. Any other header is its own copy
  assign arrive_walk = !queue_v6[queue_read] && (arrive_header[3:0] > 4'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_clear[s]) begin
          slot_ready[s] <= 1'b0;
        end else if (stage_1 && (slot_1 == SLOT_BITS'(s))) begin
          slot_ready[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (arrive_valid && !queue_skip[queue_read] && (queue_slot[queue_read] == SLOT_BITS'(s))) begin
        slot_header[s] <= arrive_header;
        slot_walk[s]   <= arrive_walk;
      end
      if (stage_1 && (slot_1 == SLOT_BITS'(s))) begin
        slot_checksum_base[s][0] <= add_four(checksum_1[0], checksum_1[1], checksum_1[2], checksum_1[3]);
        slot_checksum_base[s][1] <= add_four(checksum_1[4], checksum_1[5], checksum_1[6], checksum_1[7]);
        slot_address_sum[s]      <= add_four(address_terms[0], address_terms[1], address_terms[2], address_terms[3]);
        slot_fixed_sum[s]        <= add_four(fixed_1, address_1[0], 16'h0000, 16'h0000);
      end
    end
  end

  // Option walker, one byte a cycle
  logic        walk_busy;
  logic [SLOT_BITS-1:0] walk_slot;
  logic [SLOT_BITS-1:0] walk_pick;
  logic [SLOTS-1:0]     walk_pending;
  logic        walk_start;
  logic [5:0]  walk_index;
  logic [5:0]  walk_end;
  logic [5:0]  walk_rest;
  logic        walk_copy;
  logic [5:0]  walk_count;
  logic [15:0] walk_sum;

  logic [39:0][7:0] walk_options;
  logic [5:0]  walk_next;
  logic [7:0]  walk_type;
  logic [7:0]  walk_length;
  logic        walk_at_end;
  logic        option_start;
  logic        option_good;
  logic        walk_store;
  logic        walk_done;
  logic [5:0]  copy_padded;
  logic [3:0]  copy_ihl;

  assign walk_pending = slot_ready & slot_walk & ~slot_copy_ready;
  assign walk_start   = !walk_busy && (walk_pending != '0);

  // Pick the first pending slot from the walker's turn on
  always_comb begin
    walk_pick = walk_slot;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (walk_pending[SLOT_BITS'(walk_slot + SLOT_BITS'(k))]) begin
        walk_pick = SLOT_BITS'(walk_slot + SLOT_BITS'(k));
      end
    end
  end

  // Copy the options of the slot to walk as the walk starts, so that each step reads them from flops.
  // A walk whose slot is released under it is given up, so the copy stays true to the slot.
  always_ff @(posedge clk) begin
    if (walk_start) begin
      for (int i = 0; i < 40; i++) begin
        walk_options[i] <= slot_header[walk_pick][8*(i + 20) +: 8];
      end
    end
  end

  assign walk_next   = walk_index + 6'd1;
  assign walk_type   = (walk_index < 6'd40) ? walk_options[walk_index] : 8'h00;
  assign walk_length = (walk_next < 6'd40) ? walk_options[walk_next] : 8'h00;
  assign walk_at_end  = (walk_index >= walk_end);
  assign option_start = (walk_rest == 6'd0);
  assign option_good  = ({1'b0, walk_index} + 7'd1 < {1'b0, walk_end}) && (walk_length >= 8'd2) &&
                        ({2'b00, walk_index} + {1'b0, walk_length} <= {3'b000, walk_end});

  // Stop at the end of the options, at end-of-options, and at a malformed option
  assign walk_done  = walk_busy && option_start &&
                      (walk_at_end || (walk_type == 8'd0) || ((walk_type != 8'd1) && !option_good));
  assign walk_store = walk_busy && !walk_done &&
                      (option_start ? ((walk_type != 8'd1) && walk_type[7]) : walk_copy);

  assign copy_padded = (walk_count + 6'd3) & 6'b111100;
  assign copy_ihl    = 4'd5 + 4'(copy_padded >> 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy       <= 1'b0;
      walk_slot       <= '0;
      slot_copy_ready <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_clear[s]) begin
          slot_copy_ready[s] <= 1'b0;
        end else if (stage_1 && (slot_1 == SLOT_BITS'(s)) && !slot_walk[s]) begin
          slot_copy_ready[s] <= 1'b1;
        end
      end
      if (walk_start) begin
        walk_busy <= 1'b1;
        walk_slot <= walk_pick;
      end
      if (walk_done) begin
        walk_busy <= 1'b0;
        walk_slot <= walk_slot + 1'b1;
        slot_copy_ready[walk_slot] <= 1'b1;
      end
      // Give up a walk whose slot is released under it
      if (walk_busy && (slot_clear[walk_slot] || !slot_ready[walk_slot])) begin
        walk_busy <= 1'b0;
        slot_copy_ready[walk_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_index <= '0;
      walk_end   <= {slot_header[walk_pick][3:0], 2'b00} - 6'd20;
      walk_rest  <= '0;
      walk_copy  <= 1'b0;
      walk_count <= '0;
      walk_sum   <= '0;
    end else if (walk_busy && !walk_done) begin
      walk_index <= walk_index + 6'd1;
      if (option_start) begin
        walk_rest <= (walk_type == 8'd1) ? 6'd0 : walk_length[5:0] - 6'd1;
        walk_copy <= walk_type[7];
      end else begin
        walk_rest <= walk_rest - 6'd1;
      end
      if (walk_store) begin
        walk_count <= walk_count + 6'd1;
        walk_sum   <= ones_add(walk_sum, walk_count[0] ? {8'h00, walk_type} : {walk_type, 8'h00});
      end
    end
  end

  // Copy contents: the whole header unless the walker rebuilds its options
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (arrive_valid && !queue_skip[queue_read] && (queue_slot[queue_read] == SLOT_BITS'(s))) begin
        copy_first_byte[s] <= arrive_header[7:0];
        copy_options[s]    <= arrive_header[479:160];
        slot_copy_bytes[s] <= queue_v6[queue_read] ? 6'd48 : {arrive_header[3:0], 2'b00};
      end
      if (stage_1 && (slot_1 == SLOT_BITS'(s))) begin
        slot_copy_checksum_base[s][0] <= add_four(checksum_1[0], checksum_1[1], checksum_1[2], checksum_1[3]);
        slot_copy_checksum_base[s][1] <= add_four(checksum_1[4], checksum_1[5], checksum_1[6], checksum_1[7]);
      end
      if (walk_start && (walk_pick == SLOT_BITS'(s))) begin
        copy_options[s] <= '0;
      end
      if (walk_store && (walk_slot == SLOT_BITS'(s))) begin
        copy_options[s][walk_count] <= walk_type;
      end
      if (walk_done && (walk_slot == SLOT_BITS'(s))) begin
        copy_first_byte[s]            <= {slot_header[s][7:4], copy_ihl};
        slot_copy_bytes[s]            <= 6'd20 + copy_padded;
        slot_copy_checksum_base[s][0] <= ones_add(ones_add(slot_fixed_sum[s], walk_sum), {4'd0, copy_ihl, 8'd0});
        slot_copy_checksum_base[s][1] <= 16'h0000;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_copy_header[s] = {copy_options[s], slot_header[s][159:8], copy_first_byte[s]};
    end
  end

endmodule
