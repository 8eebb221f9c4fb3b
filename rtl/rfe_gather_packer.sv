// Gather row packer

module rfe_gather_packer
  import rfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [1:0]             row_arrive,
  input  logic [1:0][BEAT_W-1:0] page_data,
  input  logic [1:0][1:0]        row_lo,
  input  logic [1:0][2:0]        row_lanes,
  input  logic [1:0]             row_last,
  input  logic [1:0]             row_verify,
  input  logic [1:0]             row_spec,
  input  logic [1:0][2:0]        row_spec_index,
  input  logic [1:0]             row_discard,

  input  logic [5:0]             spec_lanes,
  input  logic                   spec_last,
  input  logic                   spec_known,

  output logic                   beat_valid,
  output logic [BEAT_W-1:0]      beat_data,
  output logic                   beat_verify,
  output logic                   beat_last,
  output logic [1:0]             row_done,
  output logic [1:0]             row_done_verify
);

  // Land the rows, the page buffer's read ports are at the far side of the die. The lanes and
  // positions are worked out in the same cycle from the row metadata, and the rows are merged in
  // the next
  logic [1:0][BEAT_W-1:0] rows;

  always_ff @(posedge clk) begin
    rows <= page_data;
  end

  // Partial beat
  logic [3:0][63:0] held;
  logic [2:0]       held_lanes;
  logic             held_verify;
  logic             held_final;

  function automatic logic [2:0] pad_lanes(input logic [3:0] base, input logic [2:0] lanes);
    logic [3:0] total;
    logic [3:0] rounded;
    total   = base + {1'b0, lanes};
    rounded = (total + 4'd3) & 4'b1100;
    return 3'(rounded - base);
  endfunction

  // Lanes and end flag of each arriving row
  logic [1:0]       row_valid;
  logic [1:0][1:0]  lo;
  logic [1:0][2:0]  lanes;
  logic [1:0]       last;
  logic [1:0][2:0]  lanes_padded;
  logic [3:0]       base_0;
  logic [3:0]       base_1;
  logic [3:0]       total;

  for (genvar p = 0; p < 2; p++) begin : g_row
    logic [6:0] spec_left;

    assign spec_left = {1'b0, spec_lanes} - {2'b00, row_spec_index[p], 2'b00};
    assign row_valid[p] = row_arrive[p] && !row_discard[p];
    assign lo[p]        = row_spec[p] ? 2'd0 : row_lo[p];

    always_comb begin
      if (!row_valid[p]) begin
        lanes[p] = '0;
        last[p]  = 1'b0;
      end else if (row_spec[p]) begin
        if (spec_left[6] || (spec_left == 7'd0)) begin
          lanes[p] = '0;
          last[p]  = 1'b0;
        end else if (spec_left <= 7'd4) begin
          lanes[p] = spec_left[2:0];
          last[p]  = spec_last;
        end else begin
          lanes[p] = 3'd4;
          last[p]  = 1'b0;
        end
      end else begin
        lanes[p] = row_lanes[p];
        last[p]  = row_last[p];
      end
    end
  end

  assign base_0          = {1'b0, held_lanes};
  assign lanes_padded[0] = (last[0] && row_spec[0]) ? pad_lanes(base_0, lanes[0]) : lanes[0];
  assign base_1          = base_0 + {1'b0, lanes_padded[0]};
  assign lanes_padded[1] = lanes[1];
  assign total           = base_1 + {1'b0, lanes_padded[1]};

  // Rotation and position of each lane, registered beside the rows
  logic [1:0]       rotate_0;
  logic [1:0]       rotate_1;
  logic [3:0]       use_held;
  logic [7:0]       use_row_0;
  logic             emit;
  logic             emit_q;
  logic             beat_verify_q;
  logic             beat_last_q;

  assign emit = (total >= 4'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_q   <= 1'b0;
      row_done <= '0;
    end else begin
      emit_q   <= emit;
      row_done <= {row_valid[1] && last[1], row_valid[0] && last[0]};
    end
  end

  always_ff @(posedge clk) begin
    rotate_0 <= lo[0] - base_0[1:0];
    rotate_1 <= lo[1] - base_1[1:0];
    for (int position = 0; position < 8; position++) begin
      if (position < 4) begin
        use_held[position] <= (4'(position) < base_0);
      end
      use_row_0[position] <= (4'(position) < base_1);
    end
    beat_verify_q   <= (held_lanes != 3'd0) ? held_verify : row_verify[0];
    beat_last_q     <= (held_lanes == 3'd4) ? held_final :
                       ((last[0] && (base_1 == 4'd4)) || (last[1] && (total == 4'd4)));
    row_done_verify <= row_verify;
  end

  // Rotate each row so that its first lane lands on its position
  logic [3:0][63:0] rotated_0;
  logic [3:0][63:0] rotated_1;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      rotated_0[q] = rows[0][64*((q + 32'(rotate_0)) % 4) +: 64];
      rotated_1[q] = rows[1][64*((q + 32'(rotate_1)) % 4) +: 64];
    end
  end

  // Merge held lanes and both rows into eight positions
  logic [7:0][63:0] merged;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      if (position < 4 && use_held[position % 4]) begin
        merged[position] = held[position % 4];
      end else if (use_row_0[position]) begin
        merged[position] = rotated_0[position % 4];
      end else begin
        merged[position] = rotated_1[position % 4];
      end
    end
  end

  assign beat_valid  = emit_q;
  assign beat_data   = {merged[3], merged[2], merged[1], merged[0]};
  assign beat_verify = beat_verify_q;
  assign beat_last   = beat_last_q;

  // Keep the lanes that did not fill a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_lanes <= '0;
      held_final <= 1'b0;
    end else begin
      held_lanes <= emit ? 3'(total - 4'd4) : total[2:0];
      held_final <= (last[0] && (base_1 == 4'd8)) || (last[1] && (total == 4'd8));
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      held[q] <= emit_q ? merged[q + 4] : merged[q];
    end
    if (row_valid[1] && (lanes[1] != 3'd0)) begin
      held_verify <= row_verify[1];
    end else if (row_valid[0] && (lanes[0] != 3'd0)) begin
      held_verify <= row_verify[0];
    end
  end

  // Speculative rows must find the first page resolved
  always_ff @(posedge clk) begin
    if (rst_n && row_valid[0] && row_spec[0]) begin
      assert (spec_known) else $error("gather speculative row arrived before its page was resolved");
    end
    if (rst_n) begin
      assert (total <= 4'd8) else $error("gather packer overflow");
    end
  end

endmodule
