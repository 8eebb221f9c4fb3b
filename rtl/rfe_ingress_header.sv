// Ingress header stages

module rfe_ingress_header
  import rfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [BEAT_W-1:0] rx_axis_tdata,
  input  logic [31:0]       rx_axis_tkeep,
  input  logic [8:0]        rx_axis_tuser,
  input  logic              rx_axis_tlast,
  input  logic              rx_axis_tvalid,
  output logic              rx_axis_tready,

  output logic              key_valid,
  input  logic              key_ready,
  output frag_key_t         key,
  output logic [HDR_W-1:0]  key_header,
  output logic              key_offset_zero,

  output logic              beat_fire,
  output logic [BEAT_W-1:0] beat_data,
  output logic [BEAT_W-1:0] beat_previous,
  output logic [4:0]        beat_last_index,
  output logic              beat_first,
  output logic              beat_last,
  output logic              beat_key,
  output logic [3:0]        frame_header_words,
  output logic [16:0]       frame_payload_bytes,
  output logic [16:0]       frame_total_minus_1
);

  localparam logic [7:0] PROTOCOL_UDP      = 8'd17;
  localparam logic [7:0] NEXT_HEADER_FRAG  = 8'd44;

  // Byte of a beat
  function automatic logic [7:0] byte_at(input logic [BEAT_W-1:0] data, input int index);
    return data[8*index +: 8];
  endfunction

  // 16-bit word of a beat in network order
  function automatic logic [15:0] word_at(input logic [BEAT_W-1:0] data, input int index);
    return {data[8*index +: 8], data[8*index+8 +: 8]};
  endfunction

  // XOR of the 20-bit slices of a key from bit 0 upward
  function automatic logic [HASH_W-1:0] fold_key(input logic [299:0] value);
    logic [HASH_W-1:0] result;
    result = '0;
    for (int i = 0; i < 15; i++)
      result = result ^ value[HASH_W*i +: HASH_W];
    return result;
  endfunction

  // Index of the highest kept byte
  function automatic logic [4:0] last_index(input logic [31:0] keep);
    logic [4:0] result;
    result = '0;
    for (int i = 1; i < 32; i++) begin
      if (keep[i])
        result = 5'(i);
    end
    return result;
  endfunction

  // Carry-save step of a ones-complement sum, the top carry wrapping to bit 0
  function automatic logic [1:0][15:0] compress_3(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    logic [15:0] carry;
    carry = (x & y) | (x & z) | (y & z);
    return {{carry[14:0], carry[15]}, x ^ y ^ z};
  endfunction

  // Four words to two
  function automatic logic [1:0][15:0] compress_4(input logic [15:0] w0, input logic [15:0] w1,
                                                  input logic [15:0] w2, input logic [15:0] w3);
    logic [1:0][15:0] first;
    first = compress_3(w0, w1, w2);
    return compress_3(first[0], first[1], w3);
  endfunction

  // Six words to two in three levels
  function automatic logic [1:0][15:0] compress_6(input logic [15:0] w0, input logic [15:0] w1,
                                                  input logic [15:0] w2, input logic [15:0] w3,
                                                  input logic [15:0] w4, input logic [15:0] w5);
    logic [1:0][15:0] left;
    logic [1:0][15:0] right;
    logic [1:0][15:0] joined;
    left   = compress_3(w0, w1, w2);
    right  = compress_3(w3, w4, w5);
    joined = compress_3(left[0], left[1], right[0]);
    return compress_3(joined[0], joined[1], right[1]);
  endfunction

  // Adders with a written-out prefix carry network
  // Synthesis rebuilds a plain + as slowly as the clock it aims at allows, which has left ripple
  // chains behind here; a carry network written as gates keeps its depth of log2 of the width.

  // Sum of two 18-bit words and a carry in
  function automatic logic [17:0] add_prefix(input logic [17:0] x, input logic [17:0] y, input logic carry_in);
    logic [17:0] carry_make;
    logic [17:0] carry_pass;
    logic [17:0] group_make;
    logic [17:0] group_pass;
    carry_make    = x & y;
    carry_pass    = x ^ y;
    group_make    = carry_make;
    group_pass    = carry_pass;
    group_make[0] = carry_make[0] | (carry_pass[0] & carry_in);
    for (int distance = 1; distance < 18; distance = 2 * distance) begin
      for (int i = 17; i >= distance; i--) begin
        group_make[i] = group_make[i] | (group_pass[i] & group_make[i - distance]);
        group_pass[i] = group_pass[i] & group_pass[i - distance];
      end
    end
    return carry_pass ^ {group_make[16:0], carry_in};
  endfunction

  // Ones-complement sum of two words, the carry out fed back into every position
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

  // Key fields of the first beat, IPv4
  function automatic logic [299:0] v4_key_of(input logic [BEAT_W-1:0] data);
    return {212'd0,
            data[8*12 +: 8], data[8*13 +: 8], data[8*14 +: 8], data[8*15 +: 8],
            data[8*16 +: 8], data[8*17 +: 8], data[8*18 +: 8], data[8*19 +: 8],
            data[8*4 +: 8], data[8*5 +: 8],
            data[8*9 +: 8]};
  endfunction

  // Key fields of the first beat, IPv6
  function automatic logic [299:0] v6_key_first_of(input logic [BEAT_W-1:0] data);
    logic [299:0] key_part;
    key_part = '0;
    for (int i = 0; i < 24; i++)
      key_part[287 - 8*i -: 8] = byte_at(data, 8 + i);
    return key_part;
  endfunction

  // Key fields of the second beat, IPv6 destination tail
  function automatic logic [299:0] v6_key_second_of(input logic [BEAT_W-1:0] data);
    logic [299:0] key_part;
    key_part = '0;
    for (int i = 0; i < 8; i++)
      key_part[287 - 8*i - 192 -: 8] = byte_at(data, i);
    return key_part;
  endfunction

  // Key fields of the second beat, fragment header identification
  function automatic logic [299:0] v6_key_identification_of(input logic [BEAT_W-1:0] data);
    logic [299:0] key_part;
    key_part = '0;
    for (int i = 0; i < 4; i++)
      key_part[31 - 8*i -: 8] = byte_at(data, 12 + i);
    return key_part;
  endfunction

  // Header stall
  // The input, parse and key registers hold while the key waits; the
  // payload stages behind the parse register keep flowing.
  logic key_valid_q;
  logic stall;
  logic advance;

  assign stall   = key_valid_q && !key_ready;
  assign advance = !stall;

  // Skid buffer and input register
  logic              skid_valid_q;
  logic [BEAT_W-1:0] skid_data_q;
  logic [31:0]       skid_keep_q;
  logic [8:0]        skid_user_q;
  logic              skid_last_q;
  logic              ready_q;
  logic              rx_fire;

  logic              a_valid_q;
  logic [BEAT_W-1:0] a_data_q;
  logic [31:0]       a_keep_q;
  logic [8:0]        a_user_q;
  logic              a_last_q;
  logic              a_first_q;
  logic              a_second_q;
  logic [1:0]        position_q;
  logic              a_load;
  logic              a_enter;
  logic              enter_last;
  logic              skid_load;
  logic              skid_valid_next;

  assign rx_fire         = rx_axis_tvalid && ready_q;
  assign a_load          = !a_valid_q || advance;
  assign a_enter         = a_load && (skid_valid_q || rx_fire);
  assign skid_load       = rx_fire && !a_load;
  assign skid_valid_next = skid_valid_q ? !a_load : skid_load;
  assign enter_last      = skid_valid_q ? skid_last_q : rx_axis_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      skid_valid_q <= 1'b0;
      a_valid_q    <= 1'b0;
      position_q   <= 2'd0;
    end else begin
      ready_q      <= !skid_valid_next;
      skid_valid_q <= skid_valid_next;
      if (a_load)
        a_valid_q <= skid_valid_q || rx_fire;
      if (a_enter) begin
        if (enter_last)
          position_q <= 2'd0;
        else if (position_q != 2'd2)
          position_q <= position_q + 2'd1;
      end
    end
  end

  assign rx_axis_tready = ready_q;

  logic skid_clk;
  logic a_clk;

  rfe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  rfe_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_enter),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= rx_axis_tdata;
    skid_keep_q <= rx_axis_tkeep;
    skid_user_q <= rx_axis_tuser;
    skid_last_q <= rx_axis_tlast;
  end

  always_ff @(posedge a_clk) begin
    a_data_q   <= skid_valid_q ? skid_data_q : rx_axis_tdata;
    a_keep_q   <= skid_valid_q ? skid_keep_q : rx_axis_tkeep;
    a_user_q   <= skid_valid_q ? skid_user_q : rx_axis_tuser;
    a_last_q   <= enter_last;
    a_first_q  <= position_q == 2'd0;
    a_second_q <= position_q == 2'd1;
  end

  // First beat fields
  logic [4:0]   a_last_index;
  logic [3:0]   a_version;
  logic         a_is_v4;
  logic         a_is_v6;
  logic [5:0]   a_v4_header_bytes;
  logic         a_next_fragment;
  logic [5:0]   a_header_bytes;
  logic         a_long;
  logic [15:0]  a_v4_total;
  logic [15:0]  a_v6_payload_length;
  logic [15:0]  a_length_field;
  logic [17:0]  a_payload_less;
  logic [17:0]  a_payload;
  logic [17:0]  a_total_more;
  logic [16:0]  a_total_minus_1;
  logic [17:0]  a_pages_more;
  logic [17:0]  a_pages_sum;
  logic [6:0]   a_pages;
  logic         a_v4_more;
  logic [12:0]  a_v4_offset;
  logic         a_v4_fragment;
  logic         a_v4_frame_fragment;
  logic         a_first_error;
  logic         a_first_short;
  logic [HASH_W-1:0] a_first_hash;
  logic [1:0][15:0]  a_v4_sum;
  logic [3:0][15:0]  a_v6_rest;
  logic [1:0][15:0]  a_v6_sum_first;
  logic         a_keep_header_end;
  logic [4:0]   a_header_end_index;

  assign a_last_index        = last_index(a_keep_q);
  assign a_version           = a_data_q[7:4];
  assign a_is_v4             = a_version == 4'd4;
  assign a_is_v6             = a_version == 4'd6;
  assign a_v4_header_bytes   = {a_data_q[3:0], 2'b00};
  assign a_next_fragment     = byte_at(a_data_q, 6) == NEXT_HEADER_FRAG;
  assign a_header_bytes      = a_is_v6 ? (a_next_fragment ? 6'd48 : 6'd40) : a_v4_header_bytes;
  assign a_long              = a_header_bytes > 6'd32;
  assign a_v4_total          = word_at(a_data_q, 2);
  assign a_v6_payload_length = word_at(a_data_q, 4);
  assign a_length_field      = a_is_v6 ? a_v6_payload_length : a_v4_total;
  assign a_payload_less      = a_is_v6 ? (a_next_fragment ? 18'd8 : 18'd0) : {12'd0, a_v4_header_bytes};
  assign a_payload           = add_prefix({2'b00, a_length_field}, ~a_payload_less, 1'b1);
  assign a_total_more        = add_prefix({2'b00, a_length_field}, a_is_v6 ? 18'd39 : 18'h3FFFF, 1'b0);
  assign a_total_minus_1     = a_total_more[16:0];
  assign a_v4_more           = a_data_q[8*6+5];
  assign a_v4_offset         = {a_data_q[8*6 +: 5], byte_at(a_data_q, 7)};
  assign a_v4_fragment       = a_v4_more || a_v4_offset != 13'd0;

  // Judge a fragment only by a frame that holds its version's fixed header
  // Bytes outside tkeep carry no flags, and a frame of another version is never a fragment. An
  // IPv6 key comes on the first beat only from a frame of 32 bytes or less, so there the flag is
  // IPv4's alone.
  assign a_v4_frame_fragment = a_is_v4 && a_v4_fragment && (!a_last_q || a_keep_q[19]);

  // Count pages as (payload + 255) / 256 with a single add
  assign a_pages_more = a_is_v6 ? (a_next_fragment ? 18'd247 : 18'd255) : {10'd0, ~{2'b00, a_v4_header_bytes}};
  assign a_pages_sum  = add_prefix({2'b00, a_length_field}, a_pages_more, 1'b0);
  assign a_pages      = a_pages_sum[14:8];

  // Check what the first beat alone decides
  always_comb begin
    a_first_error = a_user_q[8];
    if (!a_is_v4 && !a_is_v6)
      a_first_error = 1'b1;
    if (a_is_v4 && (a_data_q[3:0] < 4'd5 || byte_at(a_data_q, 9) != PROTOCOL_UDP))
      a_first_error = 1'b1;
    if (a_is_v4 && a_v4_more && a_payload[2:0] != 3'd0)
      a_first_error = 1'b1;
    if (a_is_v6 && !a_next_fragment && byte_at(a_data_q, 6) != PROTOCOL_UDP)
      a_first_error = 1'b1;
    if (a_payload[17] || a_payload == 18'd0)
      a_first_error = 1'b1;
  end

  // Find a short first beat from the keep bit of the last header byte
  // Keep is contiguous, so the beat is short exactly when that bit is clear. A header of
  // under 20 bytes is an error anyway, and one over 32 bytes never fits the first beat.
  always_comb begin
    case (a_data_q[3:0])
      4'd5:    a_keep_header_end = a_keep_q[19];
      4'd6:    a_keep_header_end = a_keep_q[23];
      4'd7:    a_keep_header_end = a_keep_q[27];
      default: a_keep_header_end = a_keep_q[31];
    endcase
  end

  assign a_first_short      = a_last_q && (a_long || !a_keep_header_end);
  assign a_header_end_index = a_header_bytes[4:0] - 5'd1;

  assign a_first_hash = a_is_v6 ? fold_key(v6_key_first_of(a_data_q)) : fold_key(v4_key_of(a_data_q));

  // Address sums in carry-save form
  assign a_v4_sum       = compress_4(word_at(a_data_q, 12), word_at(a_data_q, 14),
                                     word_at(a_data_q, 16), word_at(a_data_q, 18));
  assign a_v6_rest[1:0] = compress_4(word_at(a_data_q, 8), word_at(a_data_q, 10),
                                     word_at(a_data_q, 20), word_at(a_data_q, 22));
  assign a_v6_rest[3:2] = compress_4(word_at(a_data_q, 24), word_at(a_data_q, 26),
                                     word_at(a_data_q, 28), word_at(a_data_q, 30));
  assign a_v6_sum_first = compress_6(a_v4_sum[0], a_v4_sum[1], a_v6_rest[0], a_v6_rest[1],
                                     a_v6_rest[2], a_v6_rest[3]);

  // Parse register
  logic              b_valid_q;
  logic [BEAT_W-1:0] b_data_q;
  logic [31:0]       b_mask_q;
  logic [4:0]        b_last_index_q;
  logic              b_first_q;
  logic              b_last_q;
  logic              b_load;
  logic              b_first_load;
  logic [31:0]       a_mask;
  logic [5:0]        a_beat_header_bytes;

  assign b_load       = advance && a_valid_q;
  assign b_first_load = b_load && a_first_q;

  logic        first_v6_q;
  logic        first_next_fragment_q;
  logic [5:0]  first_header_bytes_q;
  logic [16:0] first_payload_q;
  logic [6:0]  first_pages_q;
  logic [16:0] first_total_minus_1_q;
  logic        first_error_q;
  logic        first_dont_fragment_q;
  logic        first_more_q;
  logic        first_fragment_q;
  logic [12:0] first_offset_q;
  logic [HASH_W-1:0] first_hash_q;
  logic [1:0][15:0]  first_sum_q;
  logic [4:0]  first_header_end_q;
  logic [7:0]  first_meta_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      b_valid_q <= 1'b0;
    else if (advance)
      b_valid_q <= a_valid_q;
  end

  logic b_clk;
  logic first_clk;

  rfe_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_load),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  rfe_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (b_first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  // Mark the header bytes of the beat
  // Keep is contiguous from bit 0, so it stands for the last index here.
  assign a_beat_header_bytes = a_first_q ? a_header_bytes : {1'b0, first_header_bytes_q[4:0]};

  always_comb begin
    for (int i = 0; i < 32; i++)
      a_mask[i] = (6'(i) < a_beat_header_bytes) && a_keep_q[i];
  end

  always_ff @(posedge b_clk) begin
    b_data_q       <= a_data_q;
    b_mask_q       <= a_mask;
    b_last_index_q <= a_last_index;
    b_first_q      <= a_first_q;
    b_last_q       <= a_last_q;
  end

  always_ff @(posedge first_clk) begin
    first_v6_q            <= a_is_v6;
    first_next_fragment_q <= a_is_v6 && a_next_fragment;
    first_header_bytes_q  <= a_header_bytes;
    first_payload_q       <= a_payload[16:0];
    first_pages_q         <= a_pages;
    first_total_minus_1_q <= a_total_minus_1;
    first_error_q         <= a_first_error;
    first_dont_fragment_q <= a_is_v4 && a_data_q[8*6+6];
    first_more_q          <= a_v4_more;
    first_fragment_q      <= a_v4_frame_fragment;
    first_offset_q        <= a_v4_offset;
    first_hash_q          <= a_first_hash;
    first_sum_q           <= a_is_v6 ? a_v6_sum_first : a_v4_sum;
    first_header_end_q    <= a_header_end_index;
    first_meta_q          <= a_user_q[7:0];
  end

  // Second beat fields against the first beat in the parse registers
  logic [HASH_W-1:0] a_second_hash;
  logic [7:0]   a_fragment_next_header;
  logic [12:0]  a_v6_offset;
  logic         a_v6_more;
  logic         a_second_error;
  logic         a_second_short;
  logic [1:0][15:0] a_second_sum;

  assign a_fragment_next_header = byte_at(a_data_q, 8);
  assign a_v6_offset            = {byte_at(a_data_q, 10), a_data_q[8*11+3 +: 5]};
  assign a_v6_more              = a_data_q[8*11];
  assign a_second_error         = first_next_fragment_q
                                  && (a_fragment_next_header != PROTOCOL_UDP || (a_v6_more && first_payload_q[2:0] != 3'd0));
  assign a_second_short         = a_last_q && !a_keep_q[first_header_end_q];

  assign a_second_hash = fold_key(v6_key_second_of(a_data_q))
                         ^ (first_next_fragment_q ? fold_key(v6_key_identification_of(a_data_q)) : '0);

  always_comb begin
    logic [3:0][15:0] tail;
    for (int i = 0; i < 4; i++)
      tail[i] = first_v6_q ? word_at(a_data_q, 2*i) : 16'd0;
    a_second_sum = compress_6(first_sum_q[0], first_sum_q[1], tail[0], tail[1], tail[2], tail[3]);
  end

  // Key beat
  // The key leaves with the beat that completes the header: the first beat
  // for headers of up to 32 bytes, else the second, or the last beat of a
  // frame that ends early.
  logic        a_key;
  logic        key_load;
  logic        key_first;
  frag_key_t   key_next;
  logic [16:0] key_payload;
  logic [12:0] key_offset;
  logic        key_oversize;

  assign a_key     = a_first_q ? (!a_long || a_last_q) : (a_second_q && first_header_bytes_q > 6'd32);
  assign key_load  = b_load && a_key;
  assign key_first = a_first_q;

  // Clamp an oversize fragment
  // A payload above 16,383 bytes does not fit the key, and an offset from
  // 2,048 up may wrap the 16-bit end sum of the too-long check; both are
  // sent as offset 2,047 with 16,383 bytes, which that check always drops.
  assign key_payload  = key_first ? a_payload[16:0] : first_payload_q;
  assign key_offset   = key_first ? a_v4_offset : (first_v6_q ? (first_next_fragment_q ? a_v6_offset : 13'd0) : first_offset_q);
  assign key_oversize = key_payload[16:14] != 3'd0 || key_offset[12:11] != 2'd0;

  always_comb begin
    key_next.payload_bytes = key_oversize ? 14'h3FFF : key_payload[13:0];
    key_next.frag_offset   = key_oversize ? 13'h07FF : key_offset;
    if (key_first) begin
      key_next.is_v6          = a_is_v6;
      key_next.is_fragment    = a_v4_frame_fragment;
      key_next.hash           = a_first_hash;
      key_next.more_fragments = a_v4_more;
      key_next.address_sum    = fold_sum(a_v4_sum[0], a_v4_sum[1]);
      key_next.tuser_meta     = a_user_q[7:0];
      key_next.dont_fragment  = a_is_v4 && a_data_q[8*6+6];
      key_next.header_bytes   = a_header_bytes;
      key_next.header_error   = a_first_error || a_first_short;
      key_next.pages_needed   = a_pages;
    end else begin
      key_next.is_v6          = first_v6_q;
      key_next.is_fragment    = first_v6_q ? (first_next_fragment_q && (!a_last_q || a_keep_q[7])) : first_fragment_q;
      key_next.hash           = first_hash_q ^ (first_v6_q ? a_second_hash : '0);
      key_next.more_fragments = first_v6_q ? (first_next_fragment_q && a_v6_more) : first_more_q;
      key_next.address_sum    = fold_sum(a_second_sum[0], a_second_sum[1]);
      key_next.tuser_meta     = first_meta_q;
      key_next.dont_fragment  = first_dont_fragment_q;
      key_next.header_bytes   = first_header_bytes_q;
      key_next.header_error   = first_error_q || a_second_error || a_second_short;
      key_next.pages_needed   = first_pages_q;
    end
  end

  // Key register
  frag_key_t key_q;
  logic      key_offset_zero_q;
  logic      key_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      key_valid_q <= 1'b0;
    else if (advance)
      key_valid_q <= a_valid_q && a_key;
  end

  rfe_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_load),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_q             <= key_next;
    key_offset_zero_q <= key_offset == 13'd0;
  end

  assign key_valid       = key_valid_q;
  assign key             = key_q;
  assign key_offset_zero = key_offset_zero_q;

  // Previous beat
  logic [BEAT_W-1:0] previous_q;
  logic              previous_clk;

  rfe_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (beat_fire),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_q <= b_data_q;
  end

  // Key header from the beat registers
  // A second-beat key finds the first beat in the previous-beat register, so
  // the header needs no copy of its own; it is one AND-OR level from flops.
  logic [BEAT_W-1:0] b_header_bytes;

  always_comb begin
    for (int i = 0; i < 32; i++)
      b_header_bytes[8*i +: 8] = b_data_q[8*i +: 8] & {8{b_mask_q[i]}};
  end

  assign key_header = b_first_q ? {{BEAT_W{1'b0}}, b_header_bytes} : {b_header_bytes, previous_q};

  assign beat_fire           = b_valid_q && advance;
  assign beat_data           = b_data_q;
  assign beat_previous       = previous_q;
  assign beat_last_index     = b_last_index_q;
  assign beat_first          = b_first_q;
  assign beat_last           = b_last_q;
  assign beat_key            = key_valid_q;
  assign frame_header_words  = first_header_bytes_q[5:2];
  assign frame_payload_bytes = first_payload_q;
  assign frame_total_minus_1 = first_total_minus_1_q;

endmodule
