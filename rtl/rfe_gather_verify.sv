// Gather overlap checksum verify

module rfe_gather_verify
  import rfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic [13:0]       total_length,

  input  logic              beat_valid,
  input  logic [BEAT_W-1:0] beat_data,
  input  logic              beat_last,

  input  logic              address_ready,
  input  logic [19:0]       address_sum,
  output logic              verdict_valid,
  output logic              verdict_pass
);

  logic [13:0] total_q;
  logic        first_beat;

  // Register the beat, the packer output is a long path
  logic              input_valid;
  logic              input_last;
  logic [BEAT_W-1:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_last <= beat_last;
    input_data <= beat_data;
  end

  // Clear bytes beyond the datagram end
  logic [14:0]       bytes_left;
  logic [31:0][7:0]  masked;


  logic [31:0] byte_keep;
  logic [14:0] bytes_left_next;

  function automatic logic [31:0] keep_mask(input logic [14:0] left);
    return (left[14:5] != 10'd0) ? 32'hFFFF_FFFF : ((32'd1 << left[4:0]) - 32'd1);
  endfunction

  assign bytes_left_next = bytes_left - 15'd32;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      masked[j] = byte_keep[j] ? input_data[8*j +: 8] : 8'h00;
    end
  end

  // Sum the beat in four groups of four words
  logic [3:0][17:0] group;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group[g] = '0;
      for (int i = 0; i < 4; i++) begin
        group[g] = group[g] + {2'b00, masked[8*g + 2*i], masked[8*g + 2*i + 1]};
      end
    end
  end

  logic             stage_1;
  logic             last_1;
  logic [3:0][17:0] group_1;
  logic             stage_2;
  logic             last_2;
  logic             last_3;
  logic [19:0]      beat_sum;
  logic [20:0]      accumulator;
  logic             zero_checksum;
  logic             finish;
  logic             settle;
  logic             judge;
  logic [21:0]      final_sum;
  logic [20:0]      pseudo_sum;
  logic [16:0]      fold_once;
  logic [15:0]      folded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1       <= 1'b0;
      stage_2       <= 1'b0;
      last_2        <= 1'b0;
      last_3        <= 1'b0;
      finish        <= 1'b0;
      settle        <= 1'b0;
      judge         <= 1'b0;
      verdict_valid <= 1'b0;
      first_beat    <= 1'b1;
    end else begin
      verdict_valid <= 1'b0;
      stage_1       <= input_valid;
      last_1        <= input_valid && input_last;
      stage_2       <= stage_1;
      last_2        <= stage_1 && last_1;
      last_3        <= last_2;

      if (start) begin
        first_beat  <= 1'b1;
        accumulator <= '0;
        total_q     <= total_length;
        bytes_left  <= {1'b0, total_length};
        byte_keep   <= keep_mask({1'b0, total_length});
      end else if (input_valid) begin
        first_beat <= 1'b0;
        bytes_left <= bytes_left_next;
        byte_keep  <= keep_mask(bytes_left_next);
        if (first_beat) begin
          zero_checksum <= (masked[6] == 8'h00) && (masked[7] == 8'h00);
        end
      end

      if (stage_2) begin
        accumulator <= {5'd0, accumulator[15:0]} + {16'd0, accumulator[20:16]} + {1'b0, beat_sum};
      end

      // Add the pseudo-header once the whole datagram is summed
      if (last_3) begin
        finish <= 1'b1;
      end
      // Two cycles for the pseudo-header and final sum registers
      settle <= 1'b0;
      judge  <= settle;
      if (finish && address_ready) begin
        finish <= 1'b0;
        settle <= 1'b1;
      end
      if (judge) begin
        verdict_valid <= 1'b1;
        verdict_pass  <= zero_checksum || (folded == 16'hFFFF);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_1   <= group;
    beat_sum  <= {2'b00, group_1[0]} + {2'b00, group_1[1]} + {2'b00, group_1[2]} + {2'b00, group_1[3]};
    pseudo_sum <= {1'b0, address_sum} + 21'd17 + {7'd0, total_q};
    final_sum  <= {1'b0, accumulator} + {1'b0, pseudo_sum};
  end

  assign fold_once = {1'b0, final_sum[15:0]} + {11'd0, final_sum[21:16]};
  assign folded    = fold_once[15:0] + {15'd0, fold_once[16]};

endmodule
