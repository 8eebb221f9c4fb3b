// Gather outer header slots

module rfe_gather_header
  import rfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   expect_valid,
  input  logic                   expect_skip,
  input  logic                   expect_slot,
  input  logic                   expect_v6,
  output logic [2:0]             expect_count,

  input  logic                   header_valid,
  input  logic [HDR_W-1:0]       header,

  input  logic [1:0]             slot_clear,
  output logic [1:0]             slot_ready,
  output logic [1:0][479:0]      slot_header,
  output logic [1:0][43:0]       slot_checksum_base,
  output logic [1:0][19:0]       slot_address_sum
);

  // Jobs whose header is still to come, in job order
  logic [3:0]      queue_skip;
  logic [3:0]      queue_slot;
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
      if (header_valid) begin
        queue_read <= queue_read + 2'd1;
      end
      expect_count <= expect_count + {2'd0, expect_valid} - {2'd0, header_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (expect_valid) begin
      queue_skip[queue_write]  <= expect_skip;
      queue_slot[queue_write]  <= expect_slot;
      queue_v6[queue_write]    <= expect_v6;
    end
  end

  // Header words, big-endian
  logic [29:0][15:0] words;

  always_comb begin
    for (int i = 0; i < 30; i++) begin
      words[i] = {header[16*i +: 8], header[16*i+8 +: 8]};
    end
  end

  // Leave out length, flags and checksum; the stored header is zero beyond its length
  logic [29:0][15:0] checksum_words;
  logic [15:0][15:0] address_words;
  logic [9:0][17:0]  group_sum;
  logic [7:0][16:0]  address_group;

  always_comb begin
    for (int i = 0; i < 30; i++) begin
      if (i == 1 || i == 5) begin
        checksum_words[i] = 16'h0000;
      end else if (i == 3) begin
        checksum_words[i] = {words[i][15:14], 14'd0};
      end else begin
        checksum_words[i] = words[i];
      end
    end
    for (int i = 0; i < 16; i++) begin
      address_words[i] = (queue_v6[queue_read] || (i >= 2 && i < 6)) ? words[4 + i] : 16'h0000;
    end
    for (int g = 0; g < 10; g++) begin
      group_sum[g] = {2'd0, checksum_words[3*g]} + {2'd0, checksum_words[3*g+1]} + {2'd0, checksum_words[3*g+2]};
    end
    for (int g = 0; g < 8; g++) begin
      address_group[g] = {1'b0, address_words[2*g]} + {1'b0, address_words[2*g+1]};
    end
  end

  // Group sums, then the slot's sums unfolded
  logic             stage_1;
  logic             slot_1;
  logic [9:0][17:0] group_1;
  logic [7:0][16:0] address_1;
  logic [43:0]      checksum_total;
  logic [19:0]      address_total;

  // Leave the two halves of the checksum sum apart; the framer adds them with the new fields
  assign checksum_total = {{1'b0, {3'd0, group_1[5]} + {3'd0, group_1[6]} + {3'd0, group_1[7]} + {3'd0, group_1[8]} +
                                  {3'd0, group_1[9]}},
                           {1'b0, {3'd0, group_1[0]} + {3'd0, group_1[1]} + {3'd0, group_1[2]} + {3'd0, group_1[3]} +
                                  {3'd0, group_1[4]}}};
  assign address_total  = {3'd0, address_1[0]} + {3'd0, address_1[1]} + {3'd0, address_1[2]} + {3'd0, address_1[3]} +
                          {3'd0, address_1[4]} + {3'd0, address_1[5]} + {3'd0, address_1[6]} + {3'd0, address_1[7]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
    end else begin
      stage_1 <= header_valid && !queue_skip[queue_read];
    end
  end

  always_ff @(posedge clk) begin
    slot_1    <= queue_slot[queue_read];
    group_1   <= group_sum;
    address_1 <= address_group;
  end

  // Slot contents
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_clear[s]) begin
          slot_ready[s] <= 1'b0;
        end else if (stage_1 && (slot_1 == 1'(s))) begin
          slot_ready[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (header_valid && !queue_skip[queue_read] && (queue_slot[queue_read] == 1'(s))) begin
        slot_header[s] <= header[479:0];
      end
      if (stage_1 && (slot_1 == 1'(s))) begin
        slot_checksum_base[s] <= checksum_total;
        slot_address_sum[s]   <= address_total;
      end
    end
  end

endmodule
