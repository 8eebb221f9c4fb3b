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
  input  logic [15:0]       address_sum,
  output logic              verdict_valid,
  output logic              verdict_pass
);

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

  // Sum the beat in four groups of four words
  logic [15:0][15:0] words;
  logic [3:0][15:0]  group;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      words[i] = {masked[2*i], masked[2*i+1]};
    end
    for (int g = 0; g < 4; g++) begin
      group[g] = add_four(words[4*g], words[4*g+1], words[4*g+2], words[4*g+3]);
    end
  end

  logic             stage_1;
  logic             last_1;
  logic [3:0][15:0] group_1;
  logic             stage_2;
  logic             last_2;
  logic             last_3;
  logic [15:0]      beat_sum;
  logic [15:0]      accumulator;
  logic             zero_checksum;
  logic             finish;
  logic             settle;
  logic             judge;
  logic [15:0]      total_plus;
  logic [15:0]      pseudo_sum;
  logic [15:0]      final_sum;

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
      stage_2       <= stage_1;
      last_2        <= stage_1 && last_1;
      last_3        <= last_2;

      if (start) begin
        first_beat <= 1'b1;
      end else if (input_valid) begin
        first_beat <= 1'b0;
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
      end
    end
  end

  // Datapath registers, kept off the reset
  always_ff @(posedge clk) begin
    last_1 <= input_valid && input_last;
    if (start) begin
      accumulator <= '0;
      total_plus  <= {2'b00, total_length} + 16'd17;
      bytes_left  <= {1'b0, total_length};
      byte_keep   <= keep_mask({1'b0, total_length});
    end else begin
      if (input_valid) begin
        bytes_left <= bytes_left_next;
        byte_keep  <= keep_mask(bytes_left_next);
        if (first_beat) begin
          zero_checksum <= (masked[6] == 8'h00) && (masked[7] == 8'h00);
        end
      end
      if (stage_2) begin
        accumulator <= ones_add(accumulator, beat_sum);
      end
    end
    if (judge) begin
      verdict_pass <= zero_checksum || (final_sum == 16'hFFFF);
    end
    group_1    <= group;
    beat_sum   <= add_four(group_1[0], group_1[1], group_1[2], group_1[3]);
    pseudo_sum <= ones_add(address_sum, total_plus);
    final_sum  <= ones_add(accumulator, pseudo_sum);
  end

endmodule
