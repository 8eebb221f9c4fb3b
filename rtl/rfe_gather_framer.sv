// Gather output framer

module rfe_gather_framer
  import rfe_pkg::*;
#(
  parameter int SLOTS     = 2,
  parameter int SLOT_BITS = $clog2(SLOTS)
)
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [SLOTS-1:0]             slot_valid,
  input  logic [SLOTS-1:0]             slot_send,
  input  logic [SLOTS-1:0]             slot_drop,
  input  logic [SLOTS-1:0]             slot_header_ready,
  input  logic [SLOTS-1:0][13:0]       slot_total,
  input  logic [SLOTS-1:0]             slot_whole,
  input  logic [SLOTS-1:0][10:0]       slot_room,
  input  logic [SLOTS-1:0][5:0]        slot_header_whole,
  input  logic [SLOTS-1:0][5:0]        slot_header_cut,
  input  logic [SLOTS-1:0]             slot_v6,
  input  logic [SLOTS-1:0]             slot_use_counter,
  input  logic [SLOTS-1:0][7:0]        slot_tuser,
  input  logic [SLOTS-1:0][479:0]      slot_header,
  input  logic [SLOTS-1:0][1:0][15:0]  slot_checksum_base,
  input  logic [SLOTS-1:0]             slot_copy_ready,
  input  logic [SLOTS-1:0][5:0]        slot_copy_bytes,
  input  logic [SLOTS-1:0][479:0]      slot_copy_header,
  input  logic [SLOTS-1:0][1:0][15:0]  slot_copy_checksum_base,
  output logic [SLOTS-1:0]             slot_release,

  input  logic [2:0]             window_count,
  input  logic                   window_direct,
  input  logic [BEAT_W-1:0]      window_0,
  input  logic [BEAT_W-1:0]      window_1,
  output logic [1:0]             pop,

  output logic [BEAT_W-1:0]      tx_axis_tdata,
  output logic [31:0]            tx_axis_tkeep,
  output logic [15:0]            tx_axis_tuser,
  output logic                   tx_axis_tlast,
  output logic                   tx_axis_tvalid,
  input  logic                   tx_axis_tready,
  output logic                   sent_frame,
  output logic                   sent_datagram
);

  // Datagram being prepared
  logic [SLOT_BITS-1:0] prep_slot;
  logic        prep_active;
  logic [SLOTS-1:0] started;
  logic [13:0] next_start;
  logic [31:0] prep_identification;
  logic [31:0] id_counter;

  // Fragment lengths, first preparation stage
  logic        size_valid;
  logic [SLOT_BITS-1:0] size_slot;
  logic        size_v6;
  logic        size_cut;
  logic        size_first;
  logic [13:0] size_length;
  logic        size_last;
  logic [5:0]  size_header;
  logic [12:0] size_offset;
  logic [31:0] size_identification;

  // Fragment fields, second preparation stage
  logic        field_valid;
  logic [SLOT_BITS-1:0] field_slot;
  logic        field_v6;
  logic        field_cut;
  logic        field_first;
  logic [13:0] field_bytes;
  logic        field_last;
  logic [5:0]  field_header;
  logic [15:0] field_total;
  logic        field_more;
  logic [12:0] field_offset;
  logic [31:0] field_identification;

  // Prepared fragment
  logic        ready_valid;
  logic [SLOT_BITS-1:0] ready_slot;
  logic [13:0] ready_length;
  logic        ready_last;
  logic        ready_cut;
  logic        ready_first;
  logic [5:0]  ready_header;
  logic [15:0] ready_total;
  logic [15:0] ready_fragment;
  logic [15:0] ready_checksum;
  logic        ready_checksum_ok;
  logic [31:0] ready_identification;

  // Fragment being sent
  logic        current;
  logic [SLOT_BITS-1:0] current_slot;
  logic        current_first;
  logic [13:0] remaining;
  logic        current_last;
  logic [3:0]  header_lanes;
  logic [1:0]  beat_index;
  logic [15:0] field_length;
  logic [15:0] field_fragment;
  logic [15:0] field_checksum;
  logic        field_cut_sent;
  logic        checksum_ok;
  logic [31:0] identification;
  logic [2:0]  pointer;
  logic [7:0]  current_tuser;

  // Output register and skid
  logic              skid_valid;
  logic [BEAT_W-1:0] skid_data;
  logic [31:0]       skid_keep;
  logic [7:0]        skid_user;
  logic              skid_last;
  logic              skid_final;
  logic              tx_final;

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] plain;
    logic [15:0] plus_one;
    plain    = {1'b0, a} + {1'b0, b};
    plus_one = a + b + 16'd1;
    return plain[16] ? plus_one : plain[15:0];
  endfunction

  // Add three words, then wrap the carry bits back into bit 0
  function automatic logic [15:0] add_three(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [17:0] plain;
    logic [16:0] wrapped;
    logic [15:0] plus_one;
    plain    = {2'd0, a} + {2'd0, b} + {2'd0, c};
    wrapped  = {1'b0, plain[15:0]} + {15'd0, plain[17:16]};
    plus_one = plain[15:0] + {14'd0, plain[17:16]} + 16'd1;
    return wrapped[16] ? plus_one : wrapped[15:0];
  endfunction

  // Slot under preparation
  logic        prep_whole;
  logic [13:0] prep_slot_total;
  logic        prep_first;
  logic [10:0] first_payload;
  logic [10:0] later_payload;
  logic        later_ready;
  logic [11:0] later_room;
  logic [10:0] prep_payload;
  logic        begin_datagram;
  logic        skip_datagram;

  assign prep_whole      = slot_whole[prep_slot];
  assign prep_slot_total = slot_total[prep_slot];
  assign prep_first      = (next_start == 14'd0);
  assign first_payload   = {slot_room[prep_slot][10:3], 3'b000};
  assign prep_payload    = prep_first ? first_payload : later_payload;
  assign begin_datagram  = !prep_active && slot_valid[prep_slot] && !started[prep_slot] && slot_send[prep_slot];
  assign skip_datagram   = !prep_active && slot_valid[prep_slot] && !started[prep_slot] && slot_drop[prep_slot];

  // Payload of the next fragment. The next start is formed beside the fit test, so that the
  // generator can cut one fragment a cycle
  logic [13:0] left;
  logic        fits;
  logic        cut_last;
  logic [13:0] cut_length;
  logic [13:0] cut_after;

  assign left       = prep_slot_total - next_start;
  assign fits       = ({3'd0, prep_payload} >= left);
  assign cut_last   = prep_whole || fits;
  assign cut_length = prep_whole ? prep_slot_total : (fits ? left : {3'd0, prep_payload});
  assign cut_after  = next_start + {3'd0, prep_payload};

  // Checksum unit, on the newest prepared fragment
  logic        sum_busy;
  logic        sum_taken;
  logic [SLOT_BITS-1:0] sum_slot;
  logic        sum_first;
  logic [1:0][15:0] sum_base;
  logic [15:0] sum_fields;
  logic        sum_done;
  logic [15:0] sum_result;

  // Start a prepared fragment
  logic take;
  logic produce;
  logic beat_end;

  assign take = ready_valid && (!current || (produce && beat_end));

  // Move fragments down the two preparation stages. A prepared fragment waits until the
  // checksum unit has finished the one before it
  logic prepare;
  logic field_load;
  logic size_load;

  assign prepare    = field_valid && (!ready_valid || take) && !sum_busy;
  assign field_load = size_valid && (!field_valid || prepare);
  assign size_load  = prep_active && (prep_first || later_ready) && (!size_valid || field_load);

  // Size the later fragments by the copied header, one cycle after the slot's copy is ready
  assign later_room = {1'b0, slot_room[prep_slot]} + {6'd0, slot_header_cut[prep_slot]}
                    - {6'd0, slot_copy_bytes[prep_slot]};

  always_ff @(posedge clk) begin
    later_payload <= {later_room[10:3], 3'b000};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_ready <= 1'b0;
    end else begin
      later_ready <= prep_active && slot_copy_ready[prep_slot];
    end
  end

  // Cut each datagram into fragments in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_slot   <= '0;
      prep_active <= 1'b0;
      started     <= '0;
      size_valid  <= 1'b0;
      field_valid <= 1'b0;
      ready_valid <= 1'b0;
      id_counter  <= '0;
    end else begin
      started <= started & ~slot_release;

      if (begin_datagram) begin
        prep_active <= 1'b1;
        next_start  <= '0;
        started[prep_slot] <= 1'b1;
        if (slot_use_counter[prep_slot]) begin
          prep_identification <= id_counter;
          id_counter          <= id_counter + 32'd1;
        end
      end

      if (skip_datagram) begin
        prep_slot <= prep_slot + 1'b1;
      end

      if (size_load) begin
        next_start <= cut_after;
        if (cut_last) begin
          prep_active <= 1'b0;
          prep_slot   <= prep_slot + 1'b1;
        end
      end

      if (size_load) begin
        size_valid <= 1'b1;
      end else if (field_load) begin
        size_valid <= 1'b0;
      end

      if (field_load) begin
        field_valid <= 1'b1;
      end else if (prepare) begin
        field_valid <= 1'b0;
      end

      if (prepare) begin
        ready_valid <= 1'b1;
      end else if (take) begin
        ready_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (size_load) begin
      size_slot           <= prep_slot;
      size_v6             <= slot_v6[prep_slot];
      size_cut            <= !prep_whole;
      size_first          <= prep_first;
      size_length         <= cut_length;
      size_last           <= cut_last;
      if (prep_whole) begin
        size_header <= slot_header_whole[prep_slot];
      end else if (prep_first) begin
        size_header <= slot_header_cut[prep_slot];
      end else begin
        size_header <= slot_copy_bytes[prep_slot];
      end
      size_offset         <= {2'b00, next_start[13:3]};
      size_identification <= prep_identification;
    end

    if (field_load) begin
      field_slot           <= size_slot;
      field_v6             <= size_v6;
      field_cut            <= size_cut;
      field_first          <= size_first;
      field_bytes          <= size_length;
      field_last           <= size_last;
      field_header         <= size_header;
      field_total          <= {10'd0, size_header} + {2'd0, size_length};
      field_more           <= !size_last;
      field_offset         <= size_offset;
      field_identification <= size_identification;
    end

    if (prepare) begin
      ready_slot           <= field_slot;
      ready_length         <= field_bytes;
      ready_last           <= field_last;
      ready_cut            <= field_cut;
      ready_first          <= field_first;
      ready_header         <= field_header;
      ready_identification <= field_identification;
      if (field_v6) begin
        ready_fragment <= {field_offset, 2'b00, field_more};
        ready_total    <= field_cut ? {2'd0, field_bytes} + 16'd8 : {2'd0, field_bytes};
      end else begin
        ready_fragment <= {2'b00, field_more, field_offset};
        ready_total    <= field_total;
      end
    end
  end

  // Beat layout
  logic [3:0] header_in_beat;
  logic [5:0] payload_room;
  logic [5:0] payload_bytes;
  logic [3:0] payload_lanes;
  logic       header_done;
  logic       left_shift;
  logic [3:0] pointer_sum;
  logic       need_second;
  logic       data_ok;
  logic       header_ok;
  logic [2:0] window_beats;

  // Header lanes of the next beat, kept in registers ahead of the beat
  logic [3:0] first_header;
  logic [3:0] second_header;

  assign first_header  = (ready_header[5:2] > 4'd8) ? 4'd8 : ready_header[5:2];
  assign second_header = (header_lanes > 4'd8) ? header_lanes - 4'd8 : 4'd0;

  always_ff @(posedge clk) begin
    if (take) begin
      header_in_beat <= first_header;
      payload_room   <= 6'd32 - {first_header, 2'b00};
      header_done    <= (ready_header[5:2] <= 4'd8);
    end else if (produce) begin
      header_in_beat <= (beat_index == 2'd0) ? second_header : 4'd0;
      payload_room   <= (beat_index == 2'd0) ? 6'd32 - {second_header, 2'b00} : 6'd32;
      header_done    <= 1'b1;
    end
  end

  assign payload_bytes = ({8'd0, payload_room} >= remaining) ? remaining[5:0] : payload_room;
  assign payload_lanes = 4'((payload_bytes + 6'd3) >> 2);
  assign beat_end      = header_done && ({8'd0, payload_room} >= remaining);
  assign left_shift    = ({1'b0, pointer} < header_in_beat);
  assign pointer_sum   = {1'b0, pointer} + payload_lanes;
  assign need_second   = !left_shift && (pointer_sum > 4'd8);
  assign window_beats  = window_count + {2'd0, window_direct};
  assign data_ok       = (payload_lanes == 4'd0) ||
                         ((window_beats != 3'd0) && (!need_second || (window_beats >= 3'd2)));
  assign header_ok     = checksum_ok && ((beat_index != 2'd0) || slot_header_ready[current_slot]);
  assign produce       = current && !skid_valid && data_ok && header_ok;

  // Window pops
  logic       pop_full;
  logic       pop_tail;
  logic [2:0] pointer_next;

  assign pop_full     = produce && (pointer_sum >= 4'd8);
  assign pointer_next = pointer_sum[2:0];
  assign pop_tail     = produce && beat_end && current_last && (pointer_next != 3'd0);
  assign pop          = {1'b0, pop_full} + {1'b0, pop_tail};

  // Send the fragment beat by beat. The slot is released with the first beat of the datagram's last
  // fragment, because the beats after it need nothing from the slot, so that the next header request
  // starts a cycle or more before the last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current      <= 1'b0;
      pointer      <= '0;
      slot_release <= '0;
    end else begin
      slot_release <= '0;
      if (produce && current_last && (beat_index == 2'd0)) begin
        slot_release[current_slot] <= 1'b1;
      end
      if (skip_datagram) begin
        slot_release[prep_slot] <= 1'b1;
      end
      if (produce) begin
        remaining  <= remaining - {8'd0, payload_bytes};
        beat_index <= (beat_index == 2'd3) ? 2'd3 : beat_index + 2'd1;
        pointer    <= (beat_end && current_last) ? 3'd0 : pointer_next;
        if (beat_end) begin
          current <= 1'b0;
        end
      end
      if (take) begin
        current        <= 1'b1;
        current_slot   <= ready_slot;
        current_first  <= ready_first;
        remaining      <= ready_length;
        current_last   <= ready_last;
        header_lanes   <= ready_header[5:2];
        beat_index     <= '0;
        field_length   <= ready_total;
        field_fragment <= ready_fragment;
        field_cut_sent <= ready_cut;
        identification <= ready_identification;
        current_tuser  <= slot_tuser[ready_slot];
      end
    end
  end

  // Add the new length and fragment fields to the stored header's sum
  assign sum_done   = sum_busy && slot_header_ready[sum_slot];
  assign sum_base   = sum_first ? slot_checksum_base[sum_slot] : slot_copy_checksum_base[sum_slot];
  assign sum_result = ~add_three(sum_base[0], sum_base[1], sum_fields);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_busy          <= 1'b0;
      ready_checksum_ok <= 1'b0;
      checksum_ok       <= 1'b0;
    end else begin
      if (take) begin
        checksum_ok <= ready_checksum_ok;
        sum_taken   <= 1'b1;
      end
      if (prepare) begin
        sum_busy          <= !field_v6;
        sum_taken         <= 1'b0;
        ready_checksum_ok <= field_v6;
      end
      if (sum_done) begin
        sum_busy <= 1'b0;
        if (sum_taken || take) begin
          checksum_ok <= 1'b1;
        end else begin
          ready_checksum_ok <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      sum_slot   <= field_slot;
      sum_first  <= field_first;
      sum_fields <= ones_add(field_total, {2'b00, field_more, field_offset});
    end
    if (take) begin
      field_checksum <= ready_checksum;
    end
    if (sum_done) begin
      if (sum_taken || take) begin
        field_checksum <= sum_result;
      end else begin
        ready_checksum <= sum_result;
      end
    end
  end

  // Header with this fragment's fields
  logic [479:0]     stored_header;
  logic [63:0][7:0] header_bytes;

  assign stored_header = current_first ? slot_header[current_slot] : slot_copy_header[current_slot];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      header_bytes[i] = (i < 60) ? stored_header[8*i +: 8] : 8'h00;
    end
    if (slot_v6[current_slot]) begin
      header_bytes[4]  = field_length[15:8];
      header_bytes[5]  = field_length[7:0];
      header_bytes[6]  = field_cut_sent ? 8'd44 : 8'd17;
      header_bytes[40] = 8'd17;
      header_bytes[41] = 8'd0;
      header_bytes[42] = field_fragment[15:8];
      header_bytes[43] = field_fragment[7:0];
      if (slot_use_counter[current_slot]) begin
        header_bytes[44] = identification[31:24];
        header_bytes[45] = identification[23:16];
        header_bytes[46] = identification[15:8];
        header_bytes[47] = identification[7:0];
      end
    end else begin
      header_bytes[2]  = field_length[15:8];
      header_bytes[3]  = field_length[7:0];
      header_bytes[6]  = {stored_header[55:54], field_fragment[13:8]};
      header_bytes[7]  = field_fragment[7:0];
      header_bytes[10] = field_checksum[15:8];
      header_bytes[11] = field_checksum[7:0];
    end
  end

  // Shift the payload behind the header
  logic [2:0]        shift;
  logic [15:0][31:0] window_lanes;
  logic [7:0][31:0]  beat_lanes;
  logic [BEAT_W-1:0] beat_data;
  logic [5:0]        beat_bytes;
  logic [31:0]       beat_keep;

  assign shift        = 3'(pointer - header_in_beat[2:0]);
  assign window_lanes = {left_shift ? window_0 : window_1, window_0};

  // Keep a header's bytes beyond the first beat, at most seven lanes, when the first beat leaves,
  // so that the second beat no longer needs the slot
  logic [6:0][31:0] second_lanes;

  always_ff @(posedge clk) begin
    if (produce && !header_done) begin
      for (int j = 0; j < 7; j++) begin
        second_lanes[j] <= {header_bytes[4*j+35], header_bytes[4*j+34],
                            header_bytes[4*j+33], header_bytes[4*j+32]};
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if ((4'(j) < header_in_beat) && (beat_index == 2'd1) && (j < 7)) begin
        beat_lanes[j] = second_lanes[j];
      end else if (4'(j) < header_in_beat) begin
        beat_lanes[j] = {header_bytes[4*j+3], header_bytes[4*j+2], header_bytes[4*j+1], header_bytes[4*j]};
      end else begin
        beat_lanes[j] = window_lanes[j + 32'(shift)];
      end
    end
  end

  assign beat_data  = beat_lanes;
  assign beat_bytes = {header_in_beat, 2'b00} + payload_bytes;
  assign beat_keep  = (beat_bytes == 6'd32) ? 32'hFFFF_FFFF : ((32'd1 << beat_bytes[4:0]) - 32'd1);

  // Output register with a skid entry. The data register holds the complement, so that the
  // flops' inverted outputs drive the port without an inverter on each bit
  logic [BEAT_W-1:0] tx_data_inverted;

  assign tx_axis_tdata = ~tx_data_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_axis_tvalid <= 1'b0;
      skid_valid     <= 1'b0;
    end else if (!tx_axis_tvalid || tx_axis_tready) begin
      if (skid_valid) begin
        tx_axis_tvalid <= 1'b1;
        skid_valid     <= 1'b0;
      end else begin
        tx_axis_tvalid <= produce;
      end
    end else if (produce) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!tx_axis_tvalid || tx_axis_tready) begin
      if (skid_valid) begin
        tx_data_inverted <= ~skid_data;
        tx_axis_tkeep <= skid_keep;
        tx_axis_tuser <= {8'h00, skid_user};
        tx_axis_tlast <= skid_last;
        tx_final      <= skid_final;
      end else begin
        tx_data_inverted <= ~beat_data;
        tx_axis_tkeep <= beat_keep;
        tx_axis_tuser <= {8'h00, current_tuser};
        tx_axis_tlast <= beat_end;
        tx_final      <= beat_end && current_last;
      end
    end else if (produce) begin
      skid_data  <= beat_data;
      skid_keep  <= beat_keep;
      skid_user  <= current_tuser;
      skid_last  <= beat_end;
      skid_final <= beat_end && current_last;
    end
  end

  assign sent_frame    = tx_axis_tvalid && tx_axis_tready && tx_axis_tlast;
  assign sent_datagram = tx_axis_tvalid && tx_axis_tready && tx_final;

  logic unused;
  assign unused = ^ready_header[1:0];

endmodule
