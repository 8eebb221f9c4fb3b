// Gather row issuer

module rfe_gather_issuer
  import rfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [1:0]                 desc_count,
  input  logic [1:0][PAGE_W-1:0]     desc_page,
  input  logic [1:0][4:0]            desc_start,
  input  logic [1:0][8:0]            desc_end,
  input  logic [1:0]                 desc_last,
  input  logic [1:0]                 desc_verify,
  input  logic [1:0]                 desc_first,
  output logic [1:0]                 desc_pop,

  input  logic                       spec_start,
  input  logic [PAGE_W-1:0]          spec_page,
  input  logic [3:0]                 spec_rows,
  input  logic                       spec_go,

  output logic [1:0]                 page_read_valid,
  input  logic [1:0]                 page_read_ready,
  output logic [1:0][BANK_W-1:0]     page_read_bank,
  output logic [1:0][ROW_ADDR_W-1:0] page_read_row,
  output logic [1:0][3:0]            page_read_tag,
  input  logic [1:0]                 page_data_valid,
  input  logic [1:0][3:0]            page_data_tag,
  output logic [1:0]                 row_valid,

  output logic [1:0][1:0]            row_lo,
  output logic [1:0][2:0]            row_lanes,
  output logic [1:0]                 row_last,
  output logic [1:0]                 row_verify,
  output logic [1:0]                 row_spec,
  output logic [1:0][2:0]            row_spec_index,
  output logic [1:0]                 row_discard,

  input  logic [1:0]                 beats_freed,
  output logic                       idle,
  output logic [NUM_BANKS-1:0]       read_banks
);

  localparam int FIFO_DEPTH    = 8;
  localparam int RESERVE_LIMIT = 112;
  localparam int READ_LATENCY  = 5;

  // Row metadata, kept in issue order per port
  typedef struct packed {
    logic [3:0] tag;
    logic       discard;
    logic [2:0] spec_index;
    logic       spec;
    logic       verify;
    logic       last;
    logic [2:0] lanes;
    logic [1:0] lo;
  } row_meta_t;

  // Offers on the two read ports
  logic [1:0]                 offer_valid;
  logic [1:0][BANK_W-1:0]     offer_bank;
  logic [1:0][ROW_ADDR_W-1:0] offer_row;
  row_meta_t [1:0]            offer_meta;
  logic [1:0][3:0]            tag_count;

  // Packer model and credit
  logic [2:0]  lane_count;
  logic [7:0]  reserved;

  // Cursor in the head descriptor
  logic        cursor_fresh;
  logic [2:0]  cursor_row;

  // Speculative first page
  logic              spec_active;
  logic [PAGE_W-1:0] spec_page_q;
  logic [3:0]        spec_rows_q;
  logic [3:0]        spec_issued;

  // Metadata queues
  row_meta_t [1:0][FIFO_DEPTH-1:0] fifo;
  logic [1:0][2:0]                 fifo_write;
  logic [1:0][2:0]                 fifo_read;
  logic [1:0][3:0]                 fifo_count;

  assign page_read_valid = offer_valid;
  assign page_read_bank  = offer_bank;
  assign page_read_row   = offer_row;
  assign page_read_tag   = tag_count;

  // Acceptance of the current offers
  logic accept_a;
  logic accept_b;
  logic take_b;
  logic hold_offer;
  logic retry_b;
  logic advance;

  assign accept_a   = offer_valid[0] && page_read_ready[0];
  assign accept_b   = offer_valid[1] && page_read_ready[1];
  assign take_b     = accept_a && accept_b;
  assign hold_offer = offer_valid[0] && !accept_a;
  assign retry_b    = accept_a && offer_valid[1] && !accept_b;
  assign advance    = !hold_offer && !retry_b;

  // Lanes that each accepted cycle adds to the packer
  logic [3:0] lanes_actual;
  logic [3:0] lanes_offered;
  logic       beat_actual;
  logic [2:0] lane_count_next;
  logic [3:0] offered_sum;
  logic [2:0] lane_assume;

  assign lanes_actual    = {1'b0, lane_count} + (accept_a ? {1'b0, offer_meta[0].lanes} : 4'd0) +
                           (take_b ? {1'b0, offer_meta[1].lanes} : 4'd0);
  assign beat_actual     = (lanes_actual >= 4'd4);
  assign lane_count_next = beat_actual ? 3'(lanes_actual - 4'd4) : lanes_actual[2:0];
  assign offered_sum     = (offer_valid[0] ? {1'b0, offer_meta[0].lanes} : 4'd0) +
                           (offer_valid[1] ? {1'b0, offer_meta[1].lanes} : 4'd0);
  assign lanes_offered   = {1'b0, lane_count} + offered_sum;
  assign lane_assume     = (lanes_offered >= 4'd4) ? 3'(lanes_offered - 4'd4) : lanes_offered[2:0];

  function automatic logic [2:0] pad_lanes(input logic [3:0] base, input logic [2:0] lanes);
    logic [3:0] total;
    logic [3:0] rounded;
    total   = base + {1'b0, lanes};
    rounded = (total + 4'd3) & 4'b1100;
    return 3'(rounded - base);
  endfunction

  // Head descriptor rows
  logic [7:0] end_less_0;
  logic [7:0] end_less_1;
  logic [2:0] first_row_0;
  logic [2:0] first_row_1;
  logic [2:0] last_row_0;
  logic [2:0] last_row_1;
  logic [2:0] end_lanes_0;
  logic [2:0] end_lanes_1;

  assign end_less_0  = 8'(desc_end[0] - 9'd1);
  assign end_less_1  = 8'(desc_end[1] - 9'd1);
  assign first_row_0 = desc_start[0][4:2];
  assign first_row_1 = desc_start[1][4:2];
  assign last_row_0  = end_less_0[7:5];
  assign last_row_1  = end_less_1[7:5];
  assign end_lanes_0 = {1'b0, end_less_0[4:3]} + 3'd1;
  assign end_lanes_1 = {1'b0, end_less_1[4:3]} + 3'd1;

  // Row A from the head descriptor
  logic [2:0] row_a;
  logic [1:0] lo_a;
  logic [2:0] hi_a;
  logic [2:0] lanes_a;
  logic       last_a;
  logic [2:0] lanes_a_padded;
  logic       ends_a;

  assign row_a          = spec_active ? spec_issued[2:0] : (cursor_fresh ? first_row_0 : cursor_row);
  assign lo_a           = (row_a == first_row_0) ? desc_start[0][1:0] : 2'd0;
  assign hi_a           = (row_a == last_row_0) ? end_lanes_0 : 3'd4;
  assign lanes_a        = hi_a - {1'b0, lo_a};
  assign ends_a         = (row_a == last_row_0);
  assign last_a         = desc_last[0] && ends_a;
  assign lanes_a_padded = last_a ? pad_lanes({1'b0, lane_assume}, lanes_a) : lanes_a;

  // Row B, first row of the next page
  logic [1:0] lo_b;
  logic [2:0] hi_b;
  logic [2:0] lanes_b;
  logic       ends_b;
  logic       last_b;
  logic [3:0] base_b;
  logic [2:0] lanes_b_padded;
  logic [3:0] pair_sum;
  logic       pair;

  assign lo_b           = desc_start[1][1:0];
  assign ends_b         = (first_row_1 == last_row_1);
  assign hi_b           = ends_b ? end_lanes_1 : 3'd4;
  assign lanes_b        = hi_b - {1'b0, lo_b};
  assign last_b         = desc_last[1] && ends_b;
  assign base_b         = {1'b0, lane_assume} + {1'b0, lanes_a_padded};
  assign lanes_b_padded = last_b ? pad_lanes(base_b, lanes_b) : lanes_b;
  assign pair_sum       = base_b + {1'b0, lanes_b_padded};
  assign pair           = ends_a && (desc_count == 2'd2) && !desc_first[1] &&
                          (desc_page[1][PAGE_W-1:SLOT_W] != desc_page[0][PAGE_W-1:SLOT_W]) &&
                          (pair_sum <= 4'd8);

  // Room for the rows of a new offer
  logic room;
  assign room = (fifo_count[0] <= 4'd5) && (fifo_count[1] <= 4'd5);

  // Speculation ends when the walker delivers the first page
  logic       spec_stop;
  logic       spec_resolve;
  logic [5:0] first_lanes;
  logic       spec_covers;
  logic       spec_offer;
  logic       normal_offer;

  assign spec_stop    = spec_active && (desc_count != 2'd0) && desc_first[0];
  assign spec_resolve = spec_stop;
  assign spec_offer   = advance && spec_active && spec_go && !spec_stop && (spec_issued < spec_rows_q) && room;
  assign normal_offer = advance && (!spec_active || (spec_stop && !spec_covers)) && (desc_count != 2'd0) &&
                        room && (reserved < 8'(RESERVE_LIMIT));

  // Resolve the speculative rows against the first page
  logic [3:0] spec_beats;
  logic [2:0] spec_lane_count;

  assign first_lanes = 6'((desc_end[0] + 9'd7) >> 3);
  assign spec_covers = (spec_issued > {1'b0, last_row_0});

  always_comb begin
    if (!spec_covers) begin
      spec_beats      = spec_issued;
      spec_lane_count = '0;
    end else if (desc_last[0]) begin
      spec_beats      = 4'((first_lanes + 6'd3) >> 2);
      spec_lane_count = '0;
    end else begin
      spec_beats      = first_lanes[5:2];
      spec_lane_count = {1'b0, first_lanes[1:0]};
    end
  end

  always_comb begin
    desc_pop = 2'b00;
    if (spec_resolve && spec_covers) begin
      desc_pop = 2'b01;
    end else if (normal_offer && ends_a) begin
      desc_pop[0] = 1'b1;
      desc_pop[1] = pair && ends_b;
    end
  end

  // Offer registers and cursor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid  <= '0;
      cursor_fresh <= 1'b1;
      spec_active  <= 1'b0;
      tag_count    <= '0;
    end else begin
      if (accept_a) begin
        tag_count[0] <= tag_count[0] + 4'd1;
      end
      if (accept_b) begin
        tag_count[1] <= tag_count[1] + 4'd1;
      end

      if (spec_start) begin
        spec_active <= 1'b1;
        spec_page_q <= spec_page;
        spec_rows_q <= spec_rows;
        spec_issued <= '0;
      end

      // A held speculative offer counts as issued
      if (spec_resolve) begin
        spec_active <= 1'b0;
        if (spec_covers) begin
          cursor_fresh <= 1'b1;
        end else begin
          cursor_fresh <= 1'b0;
          cursor_row   <= spec_issued[2:0];
        end
      end

      if (retry_b) begin
        offer_valid   <= 2'b01;
        offer_bank[0] <= offer_bank[1];
        offer_row[0]  <= offer_row[1];
        offer_meta[0] <= offer_meta[1];
      end else if (advance) begin
        offer_valid <= 2'b00;
        if (spec_offer) begin
          offer_valid[0]           <= 1'b1;
          offer_bank[0]            <= spec_page_q[PAGE_W-1:SLOT_W];
          offer_row[0]             <= {spec_page_q[SLOT_W-1:0], spec_issued[2:0]};
          offer_meta[0].lo         <= '0;
          offer_meta[0].lanes      <= '0;
          offer_meta[0].last       <= 1'b0;
          offer_meta[0].verify     <= 1'b0;
          offer_meta[0].spec       <= 1'b1;
          offer_meta[0].spec_index <= spec_issued[2:0];
          offer_meta[0].discard    <= 1'b0;
          offer_meta[0].tag        <= '0;
          spec_issued              <= spec_issued + 4'd1;
        end else if (normal_offer) begin
          offer_valid[0]           <= 1'b1;
          offer_bank[0]            <= desc_page[0][PAGE_W-1:SLOT_W];
          offer_row[0]             <= {desc_page[0][SLOT_W-1:0], row_a};
          offer_meta[0].lo         <= lo_a;
          offer_meta[0].lanes      <= lanes_a_padded;
          offer_meta[0].last       <= last_a;
          offer_meta[0].verify     <= desc_verify[0];
          offer_meta[0].spec       <= 1'b0;
          offer_meta[0].spec_index <= '0;
          offer_meta[0].discard    <= 1'b0;
          offer_meta[0].tag        <= '0;
          offer_valid[1]           <= pair;
          offer_bank[1]            <= desc_page[1][PAGE_W-1:SLOT_W];
          offer_row[1]             <= {desc_page[1][SLOT_W-1:0], first_row_1};
          offer_meta[1].lo         <= lo_b;
          offer_meta[1].lanes      <= lanes_b_padded;
          offer_meta[1].last       <= last_b;
          offer_meta[1].verify     <= desc_verify[1];
          offer_meta[1].spec       <= 1'b0;
          offer_meta[1].spec_index <= '0;
          offer_meta[1].discard    <= 1'b0;
          offer_meta[1].tag        <= '0;
          if (!ends_a) begin
            cursor_fresh <= 1'b0;
            cursor_row   <= row_a + 3'd1;
          end else if (pair && !ends_b) begin
            cursor_fresh <= 1'b0;
            cursor_row   <= first_row_1 + 3'd1;
          end else begin
            cursor_fresh <= 1'b1;
          end
        end
      end
    end
  end

  // Packer model and beat credit. The credit takes a beat and a freed beat one cycle late, which
  // keeps the read ready and the framer's pops off its adder; the limit leaves room for both
  logic       beat_reserved;
  logic [1:0] freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_count    <= '0;
      reserved      <= '0;
      beat_reserved <= 1'b0;
      freed         <= '0;
    end else begin
      beat_reserved <= beat_actual;
      freed         <= beats_freed;
      if (spec_resolve) begin
        lane_count <= spec_lane_count;
      end else begin
        lane_count <= lane_count_next;
      end
      reserved <= reserved + {7'd0, beat_reserved} + (spec_resolve ? {4'd0, spec_beats} : 8'd0) -
                  {6'd0, freed};
    end
  end

  // Metadata queues, one per port
  row_meta_t [1:0] push_meta;
  logic [1:0]      push;

  // Follow each accepted read to its data, so that no logic waits on the page buffer's valid
  logic [READ_LATENCY-1:0][1:0] arrival;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= '0;
    end else begin
      arrival <= {arrival[READ_LATENCY-2:0], push};
    end
  end

  assign row_valid = arrival[READ_LATENCY-1];

  assign push            = {accept_b, accept_a};
  assign push_meta[0]    = '{tag: tag_count[0], discard: 1'b0, spec_index: offer_meta[0].spec_index,
                             spec: offer_meta[0].spec, verify: offer_meta[0].verify, last: offer_meta[0].last,
                             lanes: offer_meta[0].lanes, lo: offer_meta[0].lo};
  assign push_meta[1]    = '{tag: tag_count[1], discard: !accept_a, spec_index: offer_meta[1].spec_index,
                             spec: offer_meta[1].spec, verify: offer_meta[1].verify, last: offer_meta[1].last,
                             lanes: offer_meta[1].lanes, lo: offer_meta[1].lo};

  for (genvar p = 0; p < 2; p++) begin : g_port
    row_meta_t  head;
    logic [3:0] count_after_pop;
    logic [2:0] read_after_pop;

    // Keep the oldest entry in a register, so that the packer sees no queue select
    assign count_after_pop = fifo_count[p] - {3'd0, row_valid[p]};
    assign read_after_pop  = fifo_read[p] + {2'd0, row_valid[p]};

    always_ff @(posedge clk) begin
      if (count_after_pop == 4'd0) begin
        head <= push_meta[p];
      end else begin
        head <= fifo[p][read_after_pop];
      end
    end

    assign row_lo[p]         = head.lo;
    assign row_lanes[p]      = head.lanes;
    assign row_last[p]       = head.last;
    assign row_verify[p]     = head.verify;
    assign row_spec[p]       = head.spec;
    assign row_spec_index[p] = head.spec_index;
    assign row_discard[p]    = head.discard;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_write[p] <= '0;
        fifo_read[p]  <= '0;
        fifo_count[p] <= '0;
      end else begin
        if (push[p]) begin
          fifo_write[p] <= fifo_write[p] + 3'd1;
        end
        if (row_valid[p]) begin
          fifo_read[p] <= fifo_read[p] + 3'd1;
        end
        fifo_count[p] <= fifo_count[p] + {3'd0, push[p]} - {3'd0, row_valid[p]};
      end
    end

    always_ff @(posedge clk) begin
      if (push[p]) begin
        fifo[p][fifo_write[p]] <= push_meta[p];
      end
    end

    // Data must come back in request order
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (page_data_valid[p] == row_valid[p])
          else $error("gather read port %0d data off its fixed latency", p);
      end
      if (rst_n && row_valid[p]) begin
        assert (fifo_count[p] != 4'd0 && page_data_tag[p] == head.tag)
          else $error("gather read port %0d returned out of order", p);
      end
    end
  end

  // Banks read soon
  always_comb begin
    read_banks = '0;
    for (int p = 0; p < 2; p++) begin
      if (offer_valid[p]) begin
        read_banks[offer_bank[p]] = 1'b1;
      end
    end
    if (desc_count != 2'd0) begin
      read_banks[desc_page[0][PAGE_W-1:SLOT_W]] = 1'b1;
    end
    if (desc_count == 2'd2) begin
      read_banks[desc_page[1][PAGE_W-1:SLOT_W]] = 1'b1;
    end
    if (spec_active) begin
      read_banks[spec_page_q[PAGE_W-1:SLOT_W]] = 1'b1;
    end
  end

  logic unused;
  assign unused = ^{end_less_0[2:0], end_less_1[2:0]};

  assign idle = !offer_valid[0] && !offer_valid[1] && (desc_count == 2'd0) && !spec_active &&
                (fifo_count[0] == 4'd0) && (fifo_count[1] == 4'd0) && (lane_count == 3'd0);

endmodule
