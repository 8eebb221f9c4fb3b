// Gather outer header slots

module rfe_gather_header
  import rfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   expect_valid,
  input  logic                   expect_skip,
  input  logic                   expect_slot,
  input  logic [5:0]             expect_bytes,
  input  logic                   expect_v6,
  output logic [2:0]             expect_count,

  input  logic                   header_valid,
  input  logic [HDR_W-1:0]       header,

  input  logic [1:0]             slot_clear,
  output logic [1:0]             slot_ready,
  output logic [1:0][479:0]      slot_header,
  output logic [1:0][15:0]       slot_checksum_base,
  output logic [1:0][15:0]       slot_address_sum
);

  // Jobs whose header is still to come, in job order
  logic [3:0]      queue_skip;
  logic [3:0]      queue_slot;
  logic [3:0][5:0] queue_bytes;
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
      queue_bytes[queue_write] <= expect_bytes;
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

  // Keep the checksum words inside the header, leaving out length, flags and checksum
  logic [5:0]        arrive_words;
  logic [29:0][15:0] checksum_words;
  logic [15:0][15:0] address_words;
  logic [5:0][18:0]  group_sum;
  logic [3:0][17:0]  address_group;

  assign arrive_words = {1'b0, queue_bytes[queue_read][5:1]};

  always_comb begin
    for (int i = 0; i < 30; i++) begin
      checksum_words[i] = ((6'(i) < arrive_words) && (i != 1) && (i != 3) && (i != 5)) ? words[i] : 16'h0000;
    end
    for (int i = 0; i < 16; i++) begin
      address_words[i] = (queue_v6[queue_read] || (i >= 2 && i < 6)) ? words[4 + i] : 16'h0000;
    end
    for (int g = 0; g < 6; g++) begin
      group_sum[g] = {3'd0, checksum_words[5*g]} + {3'd0, checksum_words[5*g+1]} + {3'd0, checksum_words[5*g+2]} +
                     {3'd0, checksum_words[5*g+3]} + {3'd0, checksum_words[5*g+4]};
    end
    for (int g = 0; g < 4; g++) begin
      address_group[g] = {2'b00, address_words[4*g]} + {2'b00, address_words[4*g+1]} +
                         {2'b00, address_words[4*g+2]} + {2'b00, address_words[4*g+3]};
    end
  end

  // Three register stages to the folded sums
  logic             stage_1;
  logic             stage_2;
  logic             slot_1;
  logic             slot_2;
  logic [5:0][18:0] group_1;
  logic [3:0][17:0] address_1;
  logic [21:0]      checksum_2;
  logic [19:0]      address_2;

  function automatic logic [15:0] fold22(input logic [21:0] sum);
    logic [16:0] once;
    once = {1'b0, sum[15:0]} + {11'd0, sum[21:16]};
    return once[15:0] + {15'd0, once[16]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= header_valid && !queue_skip[queue_read];
      stage_2 <= stage_1;
    end
  end

  always_ff @(posedge clk) begin
    slot_1       <= queue_slot[queue_read];
    group_1      <= group_sum;
    address_1    <= address_group;
    slot_2       <= slot_1;
    checksum_2   <= {3'd0, group_1[0]} + {3'd0, group_1[1]} + {3'd0, group_1[2]} +
                    {3'd0, group_1[3]} + {3'd0, group_1[4]} + {3'd0, group_1[5]};
    address_2    <= {2'b00, address_1[0]} + {2'b00, address_1[1]} + {2'b00, address_1[2]} + {2'b00, address_1[3]};
  end

  // Slot contents
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_clear[s]) begin
          slot_ready[s] <= 1'b0;
        end else if (stage_2 && (slot_2 == 1'(s))) begin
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
      if (stage_2 && (slot_2 == 1'(s))) begin
        slot_checksum_base[s] <= fold22(checksum_2);
        slot_address_sum[s]   <= fold22({2'b00, address_2});
      end
    end
  end

endmodule
