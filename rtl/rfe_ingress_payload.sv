// Ingress payload stages

module rfe_ingress_payload
  import rfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              beat_fire,
  input  logic [BEAT_W-1:0] beat_data,
  input  logic [BEAT_W-1:0] beat_previous,
  input  logic [4:0]        beat_last_index,
  input  logic              beat_first,
  input  logic              beat_last,
  input  logic              beat_key,
  input  logic [3:0]        frame_header_words,
  input  logic [16:0]       frame_payload_bytes,
  input  logic [16:0]       frame_total_minus_1,
  input  logic              key_offset_zero,
  input  logic              key_is_fragment,
  input  logic              verdict_valid,
  input  logic              verdict_accept,

  output logic              end_valid,
  output frag_end_t         frag_end,

  output logic              pay_valid,
  output logic              pay_first,
  output logic              pay_last,
  output logic [5:0]        pay_bytes,
  output logic [BEAT_W-1:0] pay_data,

  output rfe_events_t       events
);

  // 16-bit word of a beat in network order
  function automatic logic [15:0] word_at(input logic [BEAT_W-1:0] data, input int index);
    return {data[8*index +: 8], data[8*index+8 +: 8]};
  endfunction

  // Carry-save step of a ones-complement sum, the top carry wrapping to bit 0
  function automatic logic [1:0][15:0] compress_3(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    logic [15:0] carry;
    carry = (x & y) | (x & z) | (y & z);
    return {{carry[14:0], carry[15]}, x ^ y ^ z};
  endfunction

  // Sixteen words of a beat to six in three levels
  function automatic logic [5:0][15:0] compress_beat(input logic [BEAT_W-1:0] data);
    logic [10:0][15:0] first;
    logic [7:0][15:0]  second;
    logic [5:0][15:0]  third;
    for (int i = 0; i < 5; i++)
      first[2*i +: 2] = compress_3(word_at(data, 6*i), word_at(data, 6*i + 2), word_at(data, 6*i + 4));
    first[10] = word_at(data, 30);
    for (int i = 0; i < 3; i++)
      second[2*i +: 2] = compress_3(first[3*i], first[3*i + 1], first[3*i + 2]);
    second[7:6] = first[10:9];
    for (int i = 0; i < 2; i++)
      third[2*i +: 2] = compress_3(second[3*i], second[3*i + 1], second[3*i + 2]);
    third[5:4] = second[7:6];
    return third;
  endfunction

  // Six words and a two-word base to two in four levels, the base entering at the second
  function automatic logic [1:0][15:0] compress_running(input logic [5:0][15:0] part, input logic [1:0][15:0] base);
    logic [1:0][15:0] left;
    logic [1:0][15:0] right;
    logic [1:0][15:0] left_base;
    logic [1:0][15:0] right_base;
    logic [1:0][15:0] joined;
    left       = compress_3(part[0], part[1], part[2]);
    right      = compress_3(part[3], part[4], part[5]);
    left_base  = compress_3(left[0], left[1], base[0]);
    right_base = compress_3(right[0], right[1], base[1]);
    joined     = compress_3(left_base[0], left_base[1], right_base[0]);
    return compress_3(joined[0], joined[1], right_base[1]);
  endfunction

  // Ones-complement sum of two words, the carry out fed back into every position
  // The prefix carry network is written as gates, because synthesis rebuilds a plain + as a
  // ripple chain whenever the clock it aims at seems to allow one.
  function automatic logic [15:0] fold_sum(input logic [15:0] x, input logic [15:0] y);
    logic [15:0] carry_make;
    logic [15:0] carry_pass;
    logic [15:0] group_make;
    logic [15:0] group_pass;
    logic        carry_out;
    carry_make = x & y;
    carry_pass = x ^ y;
    group_make = carry_make;
    group_pass = carry_pass;
    for (int distance = 1; distance < 16; distance = 2 * distance) begin
      for (int i = 15; i >= distance; i--) begin
        group_make[i] = group_make[i] | (group_pass[i] & group_make[i - distance]);
        group_pass[i] = group_pass[i] & group_pass[i - distance];
      end
    end
    carry_out = group_make[15];
    return carry_pass ^ {group_make[14:0] | (group_pass[14:0] & {15{carry_out}}), carry_out};
  endfunction

  // Frame state of the realigner
  logic [2:0]  shift_q;
  logic        skip_q;
  logic [16:0] remaining_q;
  logic [11:0] index_q;
  logic [16:0] total_minus_1_q;
  logic        emitted_q;
  logic        done_q;
  logic        offset_zero_q;
  logic        is_fragment_q;

  logic [11:0] index;
  logic [2:0]  shift;
  logic        skip;
  logic [16:0] remaining;
  logic [16:0] total_minus_1;
  logic        emitted;
  logic        done;
  logic        offset_zero;
  logic        is_fragment;

  assign index         = beat_first ? 12'd0 : index_q;
  assign shift         = beat_first ? frame_header_words[2:0] : shift_q;
  assign skip          = beat_first ? frame_header_words[3] : skip_q;
  assign remaining     = beat_first ? frame_payload_bytes : remaining_q;
  assign total_minus_1 = beat_first ? frame_total_minus_1 : total_minus_1_q;
  assign emitted       = !beat_first && emitted_q;
  assign done          = !beat_first && done_q;
  assign offset_zero   = beat_key ? key_offset_zero : offset_zero_q;
  assign is_fragment   = beat_key ? key_is_fragment : is_fragment_q;

  // Output of a normal beat
  // Payload beat k is built from input beats skip + k and skip + k + 1, so it
  // leaves with the later one; a tail left in the last input beat goes out
  // in the following cycle as a flush. A normal beat is never the first, so
  // its length comes from the frame state registers alone.
  logic [5:0]  shift_bytes;
  logic [5:0]  normal_shift;
  logic [5:0]  beat_bytes;
  logic        normal;
  logic        tail_short;
  logic        final_by_length;
  logic [5:0]  normal_available;
  logic [5:0]  normal_bytes;
  logic        normal_last;
  logic [16:0] remaining_after;
  logic        done_after;
  logic        emitted_after;
  logic        length_error;

  assign shift_bytes      = {1'b0, shift, 2'b00};
  assign beat_bytes       = {1'b0, beat_last_index} + 6'd1;
  assign normal           = beat_fire && !beat_first && !done && (!skip || index >= 12'd2);
  assign normal_shift     = {1'b0, shift_q, 2'b00};
  assign tail_short       = beat_last && (beat_bytes <= normal_shift);
  assign final_by_length  = remaining_q <= 17'd32;
  assign normal_available = tail_short ? (6'd32 - normal_shift + beat_bytes) : 6'd32;
  assign normal_bytes     = (final_by_length && remaining_q[5:0] < normal_available) ? remaining_q[5:0] : normal_available;
  assign normal_last      = final_by_length || tail_short;
  assign remaining_after  = normal ? remaining - 17'd32 : remaining;
  assign done_after       = done || (normal && normal_last);
  assign emitted_after    = emitted || normal;
  assign length_error     = (index != total_minus_1[16:5]) || (beat_last_index != total_minus_1[4:0]);

  // Flush of the last tail
  logic        flush_needed;
  logic [5:0]  tail_bytes;
  logic [5:0]  flush_bytes;

  assign flush_needed = beat_fire && beat_last && !done_after;
  assign tail_bytes   = beat_bytes - shift_bytes;

  always_comb begin
    flush_bytes = '0;
    if ((!skip || index != 12'd0) && beat_bytes > shift_bytes) begin
      if (remaining_after < 17'(tail_bytes))
        flush_bytes = remaining_after[5:0];
      else
        flush_bytes = tail_bytes;
    end
  end

  logic       flush_q;
  logic [5:0] flush_bytes_q;
  logic       flush_first_q;
  logic       flush_length_error_q;
  logic       flush_offset_zero_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_q <= 1'b0;
    else
      flush_q <= flush_needed;
  end

  always_ff @(posedge clk) begin
    flush_bytes_q        <= flush_bytes;
    flush_first_q        <= !emitted_after;
    flush_length_error_q <= length_error;
    flush_offset_zero_q  <= offset_zero;
  end

  // Advance the frame state
  always_ff @(posedge clk) begin
    if (beat_fire) begin
      shift_q         <= shift;
      skip_q          <= skip;
      remaining_q     <= remaining_after;
      index_q         <= (index == 12'hFFF) ? index : index + 12'd1;
      total_minus_1_q <= total_minus_1;
      emitted_q       <= emitted_after;
      done_q          <= done_after;
      offset_zero_q   <= offset_zero;
      is_fragment_q   <= is_fragment;
    end
  end

  // Realign by whole 32-bit words
  // Every outer header length is a multiple of four bytes, so the byte shift
  // reduces to a word shift of 0 to 7.
  logic [2*BEAT_W-1:0] joined;
  logic [BEAT_W-1:0]   aligned;

  assign joined = {beat_data, beat_previous};

  always_comb begin
    for (int w = 0; w < 8; w++)
      aligned[32*w +: 32] = joined[32*(w + 32'(shift_q)) +: 32];
  end

  // Realign register
  logic              r_valid_q;
  logic              r_first_q;
  logic              r_last_q;
  logic [5:0]        r_bytes_q;
  logic              r_offset_zero_q;
  logic              r_end_q;
  logic              r_length_error_q;
  logic [BEAT_W-1:0] r_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      r_end_q   <= 1'b0;
    end else begin
      r_valid_q <= flush_q || normal;
      r_end_q   <= flush_q || (beat_fire && beat_last && !flush_needed);
    end
  end

  always_ff @(posedge clk) begin
    r_data_q <= aligned;
    if (flush_q) begin
      r_first_q        <= flush_first_q;
      r_last_q         <= 1'b1;
      r_bytes_q        <= flush_bytes_q;
      r_offset_zero_q  <= flush_offset_zero_q;
      r_length_error_q <= flush_length_error_q;
    end else begin
      r_first_q        <= !emitted;
      r_last_q         <= normal_last;
      r_bytes_q        <= normal_bytes;
      r_offset_zero_q  <= offset_zero;
      r_length_error_q <= length_error;
    end
  end

  // Frame events
  rfe_events_t events_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q             <= '0;
      events_q.rx_frame    <= beat_fire && beat_last;
      events_q.rx_fragment <= beat_fire && beat_last && is_fragment;
    end
  end

  assign events = events_q;

  // Mask register
  logic              m_valid_q;
  logic              m_first_q;
  logic              m_last_q;
  logic [5:0]        m_bytes_q;
  logic              m_offset_zero_q;
  logic              m_end_q;
  logic              m_length_error_q;
  logic [BEAT_W-1:0] m_data_q;
  logic [5:0][15:0]  m_part_q;
  logic [BEAT_W-1:0] r_masked;

  always_comb begin
    for (int i = 0; i < 32; i++)
      r_masked[8*i +: 8] = (6'(i) < r_bytes_q) ? r_data_q[8*i +: 8] : 8'h00;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid_q <= 1'b0;
      m_end_q   <= 1'b0;
    end else begin
      m_valid_q <= r_valid_q;
      m_end_q   <= r_end_q;
    end
  end

  always_ff @(posedge clk) begin
    m_first_q        <= r_first_q;
    m_last_q         <= r_last_q;
    m_bytes_q        <= r_bytes_q;
    m_offset_zero_q  <= r_offset_zero_q;
    m_length_error_q <= r_length_error_q;
    m_data_q         <= r_masked;
    m_part_q         <= compress_beat(r_masked);
  end

  // Running sum and first-beat fields
  // The running sum stays in carry-save form and is folded once for the end event. That
  // gives the same word as folding every beat, because either is zero only for all-zero bytes.
  logic              n_valid_q;
  logic              n_first_q;
  logic              n_last_q;
  logic [5:0]        n_bytes_q;
  logic              n_offset_zero_q;
  logic              n_end_q;
  logic              n_length_error_q;
  logic [BEAT_W-1:0] n_data_q;
  logic [1:0][15:0]  n_sum_q;
  logic [1:0][15:0]  sum_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n_valid_q <= 1'b0;
      n_end_q   <= 1'b0;
    end else begin
      n_valid_q <= m_valid_q;
      n_end_q   <= m_end_q;
    end
  end

  always_ff @(posedge clk) begin
    n_first_q        <= m_first_q;
    n_last_q         <= m_last_q;
    n_bytes_q        <= m_bytes_q;
    n_offset_zero_q  <= m_offset_zero_q;
    n_length_error_q <= m_length_error_q;
    n_data_q         <= m_data_q;
  end

  assign sum_base = m_first_q ? '0 : n_sum_q;

  always_ff @(posedge clk) begin
    if (m_valid_q)
      n_sum_q <= compress_running(m_part_q, sum_base);
  end

  // Extract the UDP and GTP-U fields
  logic [15:0] m_udp_length;
  logic [2:0]  m_gtp_flags;
  logic        m_gtp_option;
  logic [15:0] m_gtp_length;
  logic [3:0]  m_inner_version;
  logic [15:0] m_inner_v4_length;
  logic [15:0] m_inner_v6_length;
  logic [5:0]  m_inner_bytes_needed;

  assign m_udp_length      = word_at(m_data_q, 4);
  assign m_gtp_flags       = m_data_q[8*8 +: 3];
  assign m_gtp_option      = m_gtp_flags[2] || m_gtp_flags[1] || m_gtp_flags[0];
  assign m_gtp_length      = word_at(m_data_q, 10);
  assign m_inner_version   = m_gtp_option ? m_data_q[8*20+4 +: 4] : m_data_q[8*16+4 +: 4];
  assign m_inner_v4_length = m_gtp_option ? word_at(m_data_q, 22) : word_at(m_data_q, 18);
  assign m_inner_v6_length = m_gtp_option ? word_at(m_data_q, 24) : word_at(m_data_q, 20);
  assign m_inner_bytes_needed = (m_gtp_option ? 6'd20 : 6'd16) + ((m_inner_version == 4'd4) ? 6'd4 : 6'd6);

  logic [15:0] n_udp_length_q;
  logic        n_checksum_zero_q;
  logic [16:0] n_udp_minus_16_q;
  logic [15:0] n_gtp_length_q;
  logic        n_gtp_ready_q;
  logic        n_extension_q;
  logic [16:0] n_inner_expected_q;
  logic [16:0] n_inner_length_q;
  logic        n_inner_ready_q;

  always_ff @(posedge clk) begin
    n_udp_length_q     <= m_udp_length;
    n_checksum_zero_q  <= (word_at(m_data_q, 6) == 16'd0) && (m_bytes_q >= 6'd8);
    n_udp_minus_16_q   <= {1'b0, m_udp_length} - 17'd16;
    n_gtp_length_q     <= m_gtp_length;
    n_gtp_ready_q      <= m_bytes_q >= 6'd12;
    n_extension_q      <= m_gtp_flags[2];
    n_inner_expected_q <= {1'b0, m_gtp_length} - (m_gtp_option ? 17'd4 : 17'd0);
    n_inner_length_q   <= (m_inner_version == 4'd4) ? {1'b0, m_inner_v4_length} : ({1'b0, m_inner_v6_length} + 17'd40);
    n_inner_ready_q    <= ((m_inner_version == 4'd4) || (m_inner_version == 4'd6)) && (m_bytes_q >= m_inner_bytes_needed);
  end

  // Check the inner length
  logic n_inner_length_ok;

  assign n_inner_length_ok = n_gtp_ready_q
                             && !n_udp_minus_16_q[16]
                             && (n_gtp_length_q == n_udp_minus_16_q[15:0])
                             && (n_extension_q || (n_inner_ready_q && n_inner_length_q == n_inner_expected_q));

  logic [15:0] n_udp_length;
  logic        n_checksum_zero;
  logic        n_inner_ok;
  logic        n_first_beat;
  logic [15:0] udp_length_q;
  logic        checksum_zero_q;
  logic        inner_length_ok_q;

  assign n_udp_length    = n_offset_zero_q ? n_udp_length_q : 16'd0;
  assign n_checksum_zero = n_offset_zero_q && n_checksum_zero_q;
  assign n_inner_ok      = n_offset_zero_q && n_inner_length_ok;
  assign n_first_beat    = n_valid_q && n_first_q;

  always_ff @(posedge clk) begin
    if (n_first_beat) begin
      udp_length_q      <= n_udp_length;
      checksum_zero_q   <= n_checksum_zero;
      inner_length_ok_q <= n_inner_ok;
    end
  end

  // Verdict gate
  // The verdict comes exactly four cycles after the key handshake, which is
  // no later than the cycle in which the frame's first payload beat is here.
  logic accept_now;
  logic pending_valid_q;
  logic pending_accept_q;
  logic frame_accept_q;

  assign accept_now = verdict_valid ? verdict_accept : pending_accept_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q  <= 1'b0;
      pending_accept_q <= 1'b0;
      frame_accept_q   <= 1'b0;
    end else if (n_valid_q && n_first_q) begin
      pending_valid_q <= 1'b0;
      frame_accept_q  <= accept_now;
    end else if (verdict_valid) begin
      pending_valid_q  <= 1'b1;
      pending_accept_q <= verdict_accept;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (n_valid_q && n_first_q) |-> (verdict_valid || pending_valid_q));
  assert property (@(posedge clk) disable iff (!rst_n) verdict_valid |-> !pending_valid_q);

  // Payload register
  logic              pay_valid_q;
  logic              pay_first_q;
  logic              pay_last_q;
  logic [5:0]        pay_bytes_q;
  logic [BEAT_W-1:0] pay_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pay_valid_q <= 1'b0;
    else
      pay_valid_q <= n_valid_q && (n_first_q ? accept_now : frame_accept_q);
  end

  always_ff @(posedge clk) begin
    pay_first_q <= n_first_q;
    pay_last_q  <= n_last_q;
    pay_bytes_q <= n_bytes_q;
    pay_data_q  <= n_data_q;
  end

  assign pay_valid = pay_valid_q;
  assign pay_first = pay_first_q;
  assign pay_last  = pay_last_q;
  assign pay_bytes = pay_bytes_q;
  assign pay_data  = pay_data_q;

  // End event
  logic      end_valid_q;
  frag_end_t end_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      end_valid_q <= 1'b0;
    else
      end_valid_q <= n_end_q;
  end

  always_ff @(posedge clk) begin
    end_q.payload_sum       <= fold_sum(n_sum_q[0], n_sum_q[1]);
    end_q.length_error      <= n_length_error_q;
    end_q.udp_length        <= n_first_beat ? n_udp_length : udp_length_q;
    end_q.udp_checksum_zero <= n_first_beat ? n_checksum_zero : checksum_zero_q;
    end_q.inner_length_ok   <= n_first_beat ? n_inner_ok : inner_length_ok_q;
  end

  assign end_valid = end_valid_q;
  assign frag_end  = end_q;

endmodule
