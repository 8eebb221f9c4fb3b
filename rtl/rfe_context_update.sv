// Context update stage

module rfe_context_update
  import rfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              push_valid,
  input  logic [CTX_W-1:0]  push_context,
  input  logic              push_accept,
  input  logic              push_allocated,
  input  logic              push_drop,
  input  logic              push_compare,
  input  logic              push_stale,
  input  logic              push_is_v6,
  input  logic              push_is_fragment,
  input  logic [10:0]       push_offset,
  input  logic              push_more,
  input  logic [13:0]       push_payload_bytes,
  input  logic [11:0]       push_end_unit,
  input  logic [15:0]       push_address_sum,
  input  logic [7:0]        push_tuser_meta,
  input  logic              push_dont_fragment,
  input  logic [5:0]        push_header_bytes,
  output logic [2:0]        push_slot,
  output logic [3:0]        queue_free,

  input  logic              compare_valid,
  input  logic [2:0]        compare_slot,
  input  logic              compare_mismatch,

  input  logic              end_valid,
  input  frag_end_t         frag_end,
  input  logic              pages_valid,
  input  frag_pages_t       frag_pages,

  input  logic              expired_valid,
  input  logic [CTX_W-1:0]  expired_index,
  input  logic              key_hit_valid,
  input  logic [CTX_W-1:0]  key_hit_context,
  input  logic              key_join_valid,
  input  logic              verdict_clear_last,
  input  logic [CTX_W-1:0]  verdict_clear_last_context,
  input  logic              verdict_clear_prev,
  input  logic [CTX_W-1:0]  verdict_clear_prev_context,

  output logic              close_valid,
  output logic [CTX_W-1:0]  close_context,
  output logic              free_valid,
  output logic [CTX_W-1:0]  free_context,

  output logic              link_write_valid,
  output logic [PAGE_W-1:0] link_write_page,
  output link_entry_t       link_write_entry,
  output logic              record_write_valid,
  output logic [10:0]       record_write_address,
  output record_t           record_write_data,
  output logic              record_hint_valid,
  output logic [CTX_W-1:0]  record_hint_context,
  output logic              drop_release_valid,
  input  logic              drop_release_ready,
  output logic [PAGE_W-1:0] drop_release_head,
  output logic [PAGE_W-1:0] drop_release_tail,
  output logic              zero_update_valid,
  output logic              zero_update_store,
  output logic [CTX_W-1:0]  zero_update_context,

  output logic              job_valid,
  input  logic              job_ready,
  output job_t              job,

  input  logic              accept_zero_v6_checksum,
  output rfe_events_t       update_events
);

  localparam int DEPTH      = 8;
  localparam int LINK_DEPTH = 4;

  typedef struct packed {
    logic        valid;
    logic [11:0] first;
    logic [11:0] last;
  } run_t;

  // Context word, written whole; the bits above it are written 0
  typedef struct packed {
    logic        spare;
    logic [7:0]  tuser_meta;
    logic [5:0]  header_bytes;
    logic        is_v6;
    logic        is_fragment;
    logic        dont_fragment;
    logic        overlap;
    logic [15:0] udp_length;
    logic        udp_checksum_zero;
    logic        inner_length_ok;
    logic [2:0]  zero_slot;
    logic [8:0]  zero_page;
    logic [3:0]  record_count;
    logic [8:0]  head_page;
    logic [8:0]  tail_page;
    logic [8:0]  tail_fill;
    logic [15:0] sum;
    logic        total_known;
    logic [13:0] total_length;
    run_t [3:0]  runs;
  } state_t;

  localparam int STATE_W = $bits(state_t);


  // Add in ones' complement
  function automatic logic [15:0] add_ones(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + {15'b0, total[16]};
  endfunction

  // Queue of key events and timeouts, in order
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic [3:0]        stage_pointer;
  logic [3:0]        update_pointer;

  logic [CTX_W-1:0]  entry_context [DEPTH];
  logic [DEPTH-1:0]  entry_timeout;
  logic [DEPTH-1:0]  entry_accept;
  logic [DEPTH-1:0]  entry_allocated;
  logic [DEPTH-1:0]  entry_drop;
  logic [DEPTH-1:0]  entry_compare;
  logic [DEPTH-1:0]  entry_checked;
  logic [DEPTH-1:0]  entry_mismatch;
  logic [DEPTH-1:0]  entry_stale;
  logic [DEPTH-1:0]  entry_is_v6;
  logic [DEPTH-1:0]  entry_is_fragment;
  logic [10:0]       entry_offset [DEPTH];
  logic [DEPTH-1:0]  entry_more;
  logic [13:0]       entry_payload [DEPTH];
  logic [11:0]       entry_last [DEPTH];
  logic [15:0]       entry_address_sum [DEPTH];
  logic [7:0]        entry_tuser [DEPTH];
  logic [DEPTH-1:0]  entry_dont_fragment;
  logic [5:0]        entry_header_bytes [DEPTH];

  logic [3:0]        occupancy;
  logic              inject;
  logic              push_any;
  logic [2:0]        write_index;

  assign occupancy   = write_pointer - update_pointer;
  assign queue_free  = 4'(DEPTH) - occupancy;
  assign write_index = write_pointer[2:0];
  assign push_slot   = write_index;
  assign push_any    = push_valid || inject;

  // Closing of a context by the last stage, declared ahead of the snoop
  logic              close_stage;
  logic [CTX_W-1:0]  close_stage_context;

  // Write each entry, and mark fragments of a closed context stale
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_any && (write_index == 3'(i))) begin
        entry_context[i]       <= push_valid ? push_context : expired_index;
        entry_timeout[i]       <= !push_valid;
        entry_accept[i]        <= push_valid && push_accept;
        entry_allocated[i]     <= push_valid && push_allocated;
        entry_drop[i]          <= push_valid && push_drop;
        entry_compare[i]       <= push_valid && push_compare;
        entry_checked[i]       <= 1'b0;
        entry_mismatch[i]      <= 1'b0;
        entry_stale[i]         <= push_valid && push_stale;
        entry_is_v6[i]         <= push_is_v6;
        entry_is_fragment[i]   <= push_is_fragment;
        entry_offset[i]        <= push_offset;
        entry_more[i]          <= push_more;
        entry_payload[i]       <= push_payload_bytes;
        entry_last[i]          <= push_end_unit;
        entry_address_sum[i]   <= push_address_sum;
        entry_tuser[i]         <= push_tuser_meta;
        entry_dont_fragment[i] <= push_dont_fragment;
        entry_header_bytes[i]  <= push_header_bytes;
      end else begin
        if (close_stage && (entry_accept[i] || entry_drop[i]) && (entry_context[i] == close_stage_context))
          entry_stale[i] <= 1'b1;
        if (compare_valid && (compare_slot == 3'(i))) begin
          entry_checked[i]  <= 1'b1;
          entry_mismatch[i] <= compare_mismatch;
        end
      end
    end
  end

  // Name the context of each fragment that joins a held datagram, so that its records can be read
  // before the fragment's update decides whether it completes the datagram
  always_ff @(posedge clk) begin
    if (!rst_n)
      record_hint_valid <= 1'b0;
    else
      record_hint_valid <= push_valid && push_accept && !push_allocated && !push_stale;
  end

  always_ff @(posedge clk) begin
    record_hint_context <= push_context;
  end

  // State port: enable and address registers in front of both macros, data from the write queue's head
  logic               port_enable;
  logic               port_write;
  logic [CTX_W-1:0]   port_address;
  logic [255:0]       port_data;
  logic [255:0]       port_read;

  rfe_sram_256x128 u_state_ram_0 (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data[127:0]),
    .read_data  (port_read[127:0])
  );

  rfe_sram_256x128 u_state_ram_1 (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data[255:128]),
    .read_data  (port_read[255:128])
  );

  // The bits above the context word are never read back
  state_t read_state;

  assign read_state = state_t'(port_read[STATE_W-1:0]);

  logic [255:STATE_W] unused_read;

  assign unused_read = port_read[255:STATE_W];

  // Write queue of two entries, behind the reads
  logic [1:0]         write_count;
  logic [CTX_W-1:0]   write_context [2];
  state_t             write_state [2];

  // Update result of the middle stage, declared ahead of the read logic
  logic               update_valid;
  logic               update_fire;
  logic [2:0]         update_index;
  state_t             update_old;
  logic               update_store;
  logic [CTX_W-1:0]   update_context;
  state_t             update_state;

  logic               update_write;
  logic               update_clear;
  logic               forward_now;
  logic               store_now;

  assign forward_now = update_fire && (update_store || update_clear);
  assign store_now   = update_fire && update_write;

  // A completed datagram's job fields are written only when its job has to wait in the completion queue
  logic               write_push;
  logic [CTX_W-1:0]   write_push_context;
  state_t             write_push_state;
  state_t             job_state;
  logic               queue_push;

  assign write_push         = store_now || queue_push;
  assign write_push_context = queue_push ? last_context : update_context;
  assign write_push_state   = queue_push ? job_state : update_state;

  // Find a write still on its way to the macro for one context
  function automatic logic write_pending(input logic [CTX_W-1:0] context_index,
                                         input logic [1:0] count,
                                         input logic [CTX_W-1:0] queued_0,
                                         input logic [CTX_W-1:0] queued_1,
                                         input logic storing,
                                         input logic [CTX_W-1:0] stored);
    return ((count != 2'd0) && (queued_0 == context_index))
        || ((count == 2'd2) && (queued_1 == context_index))
        || (storing && (stored == context_index));
  endfunction

  // Issue reads ahead of the first stage, into two slots
  logic [2:0]         read_index;
  logic               read_entry;
  logic               read_room;
  logic               read_needed;
  logic               update_read;
  logic               read_advance;
  logic [2:0]         previous_index;
  logic               previous_same;
  logic               read_follow;

  assign read_index  = read_pointer[2:0];
  assign read_entry  = (read_pointer != write_pointer);
  assign read_room   = (4'(read_pointer - stage_pointer) < 4'd2);
  assign read_needed = entry_timeout[read_index] || entry_drop[read_index]
                    || (entry_accept[read_index] && !entry_allocated[read_index]);

  // Name an entry whose state comes from the entry just ahead of it, of the same context
  assign previous_index = read_index - 3'd1;
  assign previous_same  = (entry_context[previous_index] == entry_context[read_index])
                       && (entry_accept[previous_index] || entry_drop[previous_index]
                           || entry_timeout[previous_index])
                       && !entry_allocated[read_index];

  // Skip the read while the entry ahead still waits in a slot: its update hands over the state later,
  // so back-to-back fragments of one context need no port cycle beyond their writes
  assign read_follow  = read_needed && (stage_pointer != read_pointer) && previous_same;
  assign update_read  = read_entry && read_room && read_needed && !read_follow;
  assign read_advance = read_entry && read_room && (!read_needed || update_read || read_follow);

  // Queued writes take the port after the update reads, and job reads after both, so that a backlog of
  // jobs never holds up the updates that keep the ingress moving
  logic               fetch_wait;
  logic [CTX_W-1:0]   job_context;
  logic               job_read;
  logic               port_drain;
  logic               drain_next;

  // The queue's head stays in place through its write cycle and leaves after it
  assign port_drain = !update_read && (write_count != 2'(port_write));
  assign drain_next = port_write;

  // A job read waits while the middle stage holds its context, whether or not that stage writes now
  assign job_read = fetch_wait && !update_read && !port_drain
                 && !write_pending(job_context, write_count, write_context[0],
                                   write_context[1], update_valid, update_context);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
    end else begin
      port_enable <= update_read || job_read || port_drain;
      port_write  <= port_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (update_read)
      port_address <= entry_context[read_index];
    else if (job_read)
      port_address <= job_context;
    else if (drain_next)
      port_address <= write_context[1];
    else
      port_address <= write_context[0];
  end

  assign port_data = {{(256-STATE_W){1'b0}}, write_state[0]};

  // Follow each read to its data
  logic               read_1_valid;
  logic               read_1_job;
  logic               read_1_slot;
  logic               read_2_valid;
  logic               read_2_job;
  logic               read_2_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_1_valid <= 1'b0;
      read_2_valid <= 1'b0;
    end else begin
      read_1_valid <= update_read || job_read;
      read_2_valid <= read_1_valid;
    end
  end

  logic [CTX_W-1:0]   read_1_context;
  logic [CTX_W-1:0]   read_2_context;

  always_ff @(posedge clk) begin
    read_1_job     <= !update_read;
    read_1_slot    <= read_index[0];
    read_1_context <= job_context;
    read_2_job     <= read_1_job;
    read_2_slot    <= read_1_slot;
    read_2_context <= read_1_context;
  end

  // Keep the write queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 2'(write_push) - 2'(drain_next);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_next) begin
      write_context[0] <= write_context[1];
      write_state[0]   <= write_state[1];
    end
    if (write_push) begin
      if (write_count - 2'(drain_next) == 2'd0) begin
        write_context[0] <= write_push_context;
        write_state[0]   <= write_push_state;
      end else begin
        write_context[1] <= write_push_context;
        write_state[1]   <= write_push_state;
      end
    end
  end

  // Slots hold the read context words, and take every later write of their context; a newly
  // allocated context starts from zero and takes no write
  logic [1:0]         queue_forward;
  state_t             queue_forward_state [2];
  logic [1:0]         slot_used;
  logic [1:0]         slot_ready;
  logic [1:0]         slot_forwarded;
  logic [1:0]         slot_allocated;
  logic [1:0]         slot_behind;
  logic [1:0]         slot_follow;
  logic [1:0]         follow_fire;
  logic [2:0]         slot_wait_index [2];
  logic [CTX_W-1:0]   slot_context [2];
  state_t             slot_state [2];
  logic [11:0]        slot_first [2];
  logic [11:0]        slot_last [2];
  logic [1:0]         slot_more;
  logic [13:0]        slot_payload [2];
  logic               stage_move;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        slot_used[s]      <= 1'b0;
        slot_ready[s]     <= 1'b0;
        slot_forwarded[s] <= 1'b0;
        slot_allocated[s] <= 1'b0;
        slot_behind[s]    <= 1'b0;
        slot_follow[s]    <= 1'b0;
      end else if (read_advance && (read_index[0] == 1'(s))) begin
        slot_used[s]      <= 1'b1;
        slot_ready[s]     <= !read_needed;
        slot_forwarded[s] <= 1'b0;
        slot_allocated[s] <= entry_allocated[read_index];
        slot_behind[s]    <= previous_same;
        slot_follow[s]    <= read_follow;
      end else begin
        if (stage_move && (stage_pointer[0] == 1'(s)))
          slot_used[s] <= 1'b0;
        if (stage_move && (stage_pointer[0] == 1'(s)))
          slot_ready[s] <= 1'b0;
        else if ((read_2_valid && !read_2_job && (read_2_slot == 1'(s))) || follow_fire[s])
          slot_ready[s] <= 1'b1;
        if ((forward_now && slot_used[s] && (slot_context[s] == update_context)) || queue_forward[s])
          slot_forwarded[s] <= 1'b1;
      end
    end
  end

  // Take the newest queued write of the slot's context in the cycle after its read is issued. The
  // port is busy with that read, so no write drains then, and a write that drained before it is
  // already in the macro.
  logic [1:0]         newest_match;
  logic [1:0]         oldest_match;

  // Hand a following slot the state of the entry ahead as that entry's update fires: the new state when
  // it writes one (the forward below), or else the state that it started from
  always_comb begin
    for (int s = 0; s < 2; s++)
      follow_fire[s] = update_fire && slot_used[s] && slot_follow[s] && (update_index == slot_wait_index[s]);
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      newest_match[s]        = (write_count == 2'd2) && (write_context[1] == slot_context[s]);
      oldest_match[s]        = (write_count != 2'd0) && (write_context[0] == slot_context[s]);
      queue_forward[s]       = read_1_valid && !read_1_job && (read_1_slot == 1'(s))
                            && (newest_match[s] || oldest_match[s]);
      queue_forward_state[s] = newest_match[s] ? write_state[1] : write_state[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (read_advance && (read_index[0] == 1'(s))) begin
        slot_context[s] <= entry_context[read_index];
        slot_first[s]   <= {1'b0, entry_offset[read_index]};
        slot_last[s]    <= entry_last[read_index];
        slot_more[s]    <= entry_more[read_index];
        slot_payload[s] <= entry_payload[read_index];
        slot_wait_index[s] <= previous_index;
      end
      if (read_advance && (read_index[0] == 1'(s)) && entry_allocated[read_index])
        slot_state[s] <= '0;
      else if (forward_now && slot_used[s] && !slot_allocated[s] && (slot_context[s] == update_context))
        slot_state[s] <= update_state;
      else if (follow_fire[s])
        slot_state[s] <= update_old;
      else if (queue_forward[s])
        slot_state[s] <= queue_forward_state[s];
      else if (read_2_valid && !read_2_job && (read_2_slot == 1'(s)) && !slot_forwarded[s])
        slot_state[s] <= read_state;
    end
  end

  // First stage: compare the fragment with the coverage runs
  logic [2:0]         stage_index;
  logic               stage_valid;
  logic               stage_has_context;
  logic               stage_block;
  state_t             stage_state;
  logic [11:0]        fragment_first;
  logic [11:0]        fragment_last;
  logic [3:0]         touch;
  logic [3:0]         overlap;
  logic [3:0]         extend_low;
  logic [3:0]         extend_high;
  logic [3:0]         keep;
  logic [11:0]        merged_first;
  logic [11:0]        merged_last;
  logic [1:0]         merged_place;
  run_t [3:0]         stage_runs;
  logic               stage_overlap;
  logic               stage_fifth;
  logic               stage_total_known;
  logic [13:0]        stage_total_length;
  logic [11:0]        stage_total_units;
  logic               stage_complete;

  // Middle stage registers
  logic               update_has_context;
  run_t [3:0]         update_runs;
  logic               record_overlap;
  logic               update_fifth;
  logic               update_complete;
  logic               update_total_known;
  logic [13:0]        update_total_length;
  logic               update_timeout;
  logic               update_accept;
  logic               update_drop;
  logic               update_compare;
  logic [10:0]        update_offset;
  logic [13:0]        update_payload;
  logic [15:0]        update_address_sum;
  logic [7:0]         update_tuser;
  logic [5:0]         update_header_bytes;
  logic               update_is_v6;
  logic               update_is_fragment;
  logic               update_dont_fragment;

  assign stage_index       = stage_pointer[2:0];
  assign stage_valid       = (stage_pointer != read_pointer)
                          && (slot_ready[stage_index[0]] || slot_follow[stage_index[0]]);
  assign stage_has_context = entry_accept[stage_index] || entry_drop[stage_index] || entry_timeout[stage_index];
  assign stage_state       = slot_state[stage_index[0]];

  // Select the compare's inputs with a copy of the stage pointer's low bit, which keeps the select's
  // fan-out apart from that of the state carried on
  logic               compare_slot_select;
  state_t             compare_state;

  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_slot_select <= 1'b0;
    else if (stage_move)
      compare_slot_select <= !compare_slot_select;
  end

  // Take the runs and total of the middle stage while it holds the entry just ahead, of the same
  // context, so that the compare needs no write back first. Work the select out a cycle ahead, from
  // the middle stage and slot flags as they will be, so that it starts from a register.
  logic               follow_update;
  logic               update_valid_next;
  logic               compare_slot_next;
  logic [1:0]         slot_behind_next;

  assign update_valid_next = stage_move || (update_valid && !update_fire);
  assign compare_slot_next = compare_slot_select ^ stage_move;

  always_comb begin
    for (int s = 0; s < 2; s++)
      slot_behind_next[s] = (read_advance && (read_index[0] == 1'(s))) ? previous_same : slot_behind[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      follow_update <= 1'b0;
    else
      follow_update <= update_valid_next && slot_behind_next[compare_slot_next];
  end

  always_comb begin
    compare_state = slot_state[compare_slot_select];
    if (follow_update) begin
      compare_state.runs         = update_runs;
      compare_state.total_known  = update_total_known;
      compare_state.total_length = update_total_length;
    end
  end

  assign fragment_first = slot_first[compare_slot_select];
  assign fragment_last  = slot_last[compare_slot_select];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      touch[i]       = compare_state.runs[i].valid
                    && (fragment_first <= compare_state.runs[i].last)
                    && (compare_state.runs[i].first <= fragment_last);
      overlap[i]     = compare_state.runs[i].valid
                    && (fragment_first < compare_state.runs[i].last)
                    && (compare_state.runs[i].first < fragment_last);
      extend_low[i]  = touch[i] && (compare_state.runs[i].first < fragment_first);
      extend_high[i] = touch[i] && (compare_state.runs[i].last > fragment_last);
      keep[i]        = compare_state.runs[i].valid && !touch[i];
    end
  end

  // Runs never touch each other, so at most one run reaches past either end
  always_comb begin
    merged_first = fragment_first;
    merged_last  = fragment_last;
    for (int i = 0; i < 4; i++) begin
      if (extend_low[i])
        merged_first = compare_state.runs[i].first;
      if (extend_high[i])
        merged_last = compare_state.runs[i].last;
    end
  end

  always_comb begin
    merged_place = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!keep[i])
        merged_place = 2'(i);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (merged_place == 2'(i))
        stage_runs[i] = '{valid: 1'b1, first: merged_first, last: merged_last};
      else if (keep[i])
        stage_runs[i] = compare_state.runs[i];
      else
        stage_runs[i] = '0;
    end
  end

  assign stage_overlap = |overlap;
  assign stage_fifth   = &keep;

  // Take the total length from the last fragment
  always_comb begin
    if (!slot_more[compare_slot_select]) begin
      stage_total_known  = 1'b1;
      stage_total_length = {fragment_first[10:0], 3'b000} + slot_payload[compare_slot_select];
      stage_total_units  = fragment_last;
    end else begin
      stage_total_known  = compare_state.total_known;
      stage_total_length = compare_state.total_length;
      stage_total_units  = 12'(({1'b0, compare_state.total_length} + 15'd7) >> 3);
    end
  end

  // Test the merged run's ends against each candidate in parallel with the run compare
  logic [3:0]         run_starts;
  logic [3:0]         run_ends;
  logic               merged_starts;
  logic               merged_ends;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      run_starts[i] = (compare_state.runs[i].first == '0);
      run_ends[i]   = (compare_state.runs[i].last == stage_total_units);
    end
  end

  assign merged_starts  = (fragment_first == '0) || (|(extend_low & run_starts));
  assign merged_ends    = (|extend_high) ? (|(extend_high & run_ends)) : (fragment_last == stage_total_units);
  assign stage_complete = stage_total_known && !(|keep) && merged_starts && merged_ends;

  // Move behind an update of the same context only as it stores its fragment, because the compare took
  // that fragment's runs; otherwise wait for the middle stage to write back the same context
  assign stage_block = follow_update ? !update_store
                                     : (update_valid && update_has_context && stage_has_context
                                        && (update_context == entry_context[stage_index]));
  assign stage_move  = stage_valid && !stage_block && (!update_valid || update_fire);

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else if (stage_move)
      update_valid <= 1'b1;
    else if (update_fire)
      update_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      update_index        <= stage_index;
      update_context      <= entry_context[stage_index];
      update_has_context  <= stage_has_context;
      update_old          <= follow_update ? update_state : stage_state;
      update_runs         <= stage_runs;
      record_overlap      <= stage_overlap;
      update_fifth        <= stage_fifth;
      update_complete     <= stage_complete;
      update_total_known  <= stage_total_known;
      update_total_length <= stage_total_length;
    end
  end

  // Carry the entry's fixed fields with it, so that the middle stage selects no entry for them
  always_ff @(posedge clk) begin
    if (stage_move) begin
      update_timeout       <= entry_timeout[stage_index];
      update_accept        <= entry_accept[stage_index];
      update_drop          <= entry_drop[stage_index];
      update_compare       <= entry_compare[stage_index];
      update_offset        <= entry_offset[stage_index];
      update_payload       <= entry_payload[stage_index];
      update_address_sum   <= entry_address_sum[stage_index];
      update_tuser         <= entry_tuser[stage_index];
      update_header_bytes  <= entry_header_bytes[stage_index];
      update_is_v6         <= entry_is_v6[stage_index];
      update_is_fragment   <= entry_is_fragment[stage_index];
      update_dont_fragment <= entry_dont_fragment[stage_index];
    end
  end

  // Fragment ends, in order; they are queued on arrival because the pages event of an accepted
  // fragment comes later
  logic [3:0]         end_count;
  frag_end_t          end_entries [DEPTH];
  logic               end_available;
  frag_end_t          end_data;
  logic               end_take;

  assign end_available = (end_count != '0);
  assign end_data      = end_entries[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      end_count <= '0;
    else
      end_count <= end_count + 4'(end_valid) - 4'(end_take);
  end

  // Shift the queue towards its head on each take, so that the head is a plain register
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (end_take) begin
        if (end_valid && (4'(i) == end_count - 4'd1))
          end_entries[i] <= frag_end;
        else if (i + 1 < DEPTH)
          end_entries[i] <= end_entries[i + 1 < DEPTH ? i + 1 : i];
      end else if (end_valid && (4'(i) == end_count)) begin
        end_entries[i] <= frag_end;
      end
    end
  end

  // Fragment pages, in order, with a bypass when nothing waits
  logic [3:0]         pages_count;
  logic [2:0]         pages_read;
  logic [2:0]         pages_write;
  frag_pages_t        pages_entries [DEPTH];
  logic               pages_available;
  frag_pages_t        pages_data;
  logic               pages_take;

  assign pages_available = (pages_count != '0) || pages_valid;
  assign pages_data      = (pages_count != '0) ? pages_entries[pages_read] : frag_pages;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pages_count <= '0;
      pages_read  <= '0;
      pages_write <= '0;
    end else begin
      if (pages_valid && !(pages_take && (pages_count == '0)))
        pages_write <= pages_write + 3'd1;
      if (pages_take && (pages_count != '0))
        pages_read <= pages_read + 3'd1;
      pages_count <= pages_count + 4'(pages_valid) - 4'(pages_take);
    end
  end

  always_ff @(posedge clk) begin
    if (pages_valid && !(pages_take && (pages_count == '0)))
      pages_entries[pages_write] <= frag_pages;
  end

  // Middle stage: apply the fragment, or drop it or its datagram
  logic               update_first;
  logic               reason_timeout;
  logic               reason_verdict;
  logic               reason_no_page;
  logic               reason_no_record;
  logic               drop_datagram;
  logic               drop_duplicate;
  logic               drop_collision;
  logic               drop_bad_length;
  logic               fragment_live;
  logic               fragment_ok;
  logic               fragment_joins;
  logic               fragment_release;
  logic               update_close;
  logic               update_vacate;
  logic               chain_exists;
  logic               link_tail;
  logic               link_last;
  link_entry_t        tail_entry;
  link_entry_t        last_entry;
  logic               update_release;
  logic [PAGE_W-1:0]  update_release_head;
  logic [PAGE_W-1:0]  update_release_tail;
  logic               end_ready;
  logic               pages_ready;
  logic               check_ready;
  logic               close_block;
  logic               link_room;
  logic               write_room;
  logic               last_free;
  logic               last_fire;

  assign chain_exists   = (update_old.record_count != '0);
  assign update_first   = !chain_exists;

  assign reason_timeout   = update_timeout;
  assign reason_verdict   = update_drop && !entry_stale[update_index];
  assign drop_duplicate   = update_accept && entry_stale[update_index];
  assign drop_collision   = update_accept && !entry_stale[update_index] && update_compare
                         && entry_mismatch[update_index];
  assign fragment_live    = update_accept && !drop_duplicate && !drop_collision;
  assign reason_no_page   = fragment_live && pages_data.failed;
  assign drop_bad_length  = fragment_live && !pages_data.failed && end_data.length_error;
  assign fragment_ok      = fragment_live && !pages_data.failed && !end_data.length_error;
  assign reason_no_record = fragment_ok && (update_fifth || update_old.record_count[3]);

  // One OR of the reasons that drop the whole datagram
  assign drop_datagram = reason_timeout | reason_verdict | reason_no_page | reason_no_record;

  assign update_store     = fragment_ok && !drop_datagram;

  // A first fragment that fails the frame length check still writes its context, with no run, record
  // or total, so that a fragment that joined the context at its key event starts from a cleared state
  assign update_clear     = drop_bad_length && update_first;

  // A completed datagram's state is never written here, because its job either is held directly or
  // writes its own fields from the last stage
  assign update_write     = (update_store && !update_complete) || update_clear;
  assign fragment_joins   = (reason_no_page || reason_no_record) && pages_data.has_pages;
  assign fragment_release = (drop_duplicate || drop_collision || drop_bad_length) && pages_data.has_pages;
  assign update_close     = drop_datagram;

  // Free a context that a fragment dropped alone leaves empty, unless another fragment has joined it
  assign update_vacate    = (drop_bad_length || drop_collision) && update_first;

  // Link the old tail to the fragment, or end the chain there
  assign link_tail = chain_exists && (update_store || drop_datagram);
  assign link_last = pages_data.has_pages
                  && ((update_store && update_complete) || fragment_joins || fragment_release);

  assign tail_entry.next_page = (update_store || fragment_joins) ? pages_data.first_page : '0;
  assign tail_entry.fill      = update_old.tail_fill;
  assign tail_entry.last      = !(update_store || fragment_joins);

  assign last_entry.next_page = '0;
  assign last_entry.fill      = pages_data.last_fill;
  assign last_entry.last      = 1'b1;

  assign update_release      = (drop_datagram && (chain_exists || fragment_joins)) || fragment_release;
  assign update_release_head = (drop_datagram && chain_exists) ? update_old.head_page : pages_data.first_page;

  // Name the chain's tail with each release, and the completed chain's tail for a failed check
  assign update_release_tail = (drop_datagram && chain_exists && !fragment_joins) ? update_old.tail_page
                                                                                 : pages_data.last_page;

  // Build the new context word
  always_comb begin
    update_state = update_old;
    update_state.runs         = end_data.length_error ? '0 : update_runs;
    update_state.total_known  = update_total_known && !end_data.length_error;
    update_state.total_length = update_total_length;
    update_state.overlap      = update_old.overlap || record_overlap;
    update_state.tail_page    = pages_data.last_page;
    update_state.tail_fill    = pages_data.last_fill;
    update_state.record_count = update_old.record_count + 4'(!end_data.length_error);
    if (update_first) begin
      update_state.sum           = add_ones(end_data.payload_sum, update_address_sum);
      update_state.head_page     = pages_data.first_page;
      update_state.tuser_meta    = update_tuser;
      update_state.header_bytes  = update_header_bytes;
      update_state.is_v6         = update_is_v6;
      update_state.is_fragment   = update_is_fragment;
      update_state.dont_fragment = update_dont_fragment;
      update_state.spare         = 1'b0;
    end else begin
      update_state.sum = add_ones(update_old.sum, end_data.payload_sum);
    end
    if (update_offset == '0) begin
      update_state.header_bytes      = update_header_bytes;
      update_state.zero_slot         = update_old.record_count[2:0];
      update_state.zero_page         = pages_data.first_page;
      update_state.udp_length        = end_data.udp_length;
      update_state.udp_checksum_zero = end_data.udp_checksum_zero;
      update_state.inner_length_ok   = end_data.inner_length_ok;
    end
  end

  // Hold the stage until its events and room are there
  logic [2:0]         link_count;
  logic               last_valid;
  logic               last_closing;
  logic [CTX_W-1:0]   last_context;

  assign end_ready   = update_timeout || end_available;
  assign pages_ready = !update_accept || pages_available;
  assign check_ready = !(update_accept && update_compare) || entry_checked[update_index];
  assign close_block = last_valid && last_closing && update_has_context && (last_context == update_context);
  assign link_room   = (link_count <= 3'(LINK_DEPTH - 2));
  assign write_room  = (write_count != 2'd2) || drain_next;
  assign last_free   = !last_valid || last_fire;
  assign update_fire = update_valid && end_ready && pages_ready && check_ready && !close_block
                    && link_room && (write_room || !update_write) && last_free
                    && !(update_write && last_queued_pending);

  assign end_take   = update_fire && !update_timeout;
  assign pages_take = update_fire && update_accept;

  // Tell the header store whether an offset-0 fragment that hit its context is stored
  assign zero_update_valid   = update_fire && update_compare && (update_offset == '0);
  assign zero_update_store   = update_store;
  assign zero_update_context = update_context;

  // Retire the oldest entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      stage_pointer  <= '0;
      update_pointer <= '0;
    end else begin
      if (push_any)
        write_pointer <= write_pointer + 4'd1;
      if (read_advance)
        read_pointer <= read_pointer + 4'd1;
      if (stage_move)
        stage_pointer <= stage_pointer + 4'd1;
      if (update_fire)
        update_pointer <= update_pointer + 4'd1;
    end
  end

  // Queue the link writes, two at most from each update
  logic [PAGE_W-1:0]  link_page [LINK_DEPTH];
  link_entry_t        link_data [LINK_DEPTH];
  logic               push_tail;
  logic               push_last;
  logic [2:0]         link_base;

  assign push_tail = update_fire && link_tail;
  assign push_last = update_fire && link_last;
  assign link_base = link_count - 3'(link_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_count <= '0;
    else
      link_count <= link_base + 3'(push_tail) + 3'(push_last);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINK_DEPTH; i++) begin
      if (3'(i) < link_base) begin
        link_page[i] <= link_page[i + 1 < LINK_DEPTH ? i + 1 : i];
        link_data[i] <= link_data[i + 1 < LINK_DEPTH ? i + 1 : i];
      end else if ((3'(i) == link_base) && push_tail) begin
        link_page[i] <= update_old.tail_page;
        link_data[i] <= tail_entry;
      end else if ((3'(i) == link_base) && push_last) begin
        link_page[i] <= pages_data.last_page;
        link_data[i] <= last_entry;
      end else if ((3'(i) == link_base + 3'd1) && push_tail && push_last) begin
        link_page[i] <= pages_data.last_page;
        link_data[i] <= last_entry;
      end
    end
  end

  assign link_write_valid = (link_count != '0);
  assign link_write_page  = link_page[0];
  assign link_write_entry = link_data[0];

  // Write the fragment's record
  always_ff @(posedge clk) begin
    if (!rst_n)
      record_write_valid <= 1'b0;
    else
      record_write_valid <= update_fire && update_store;
  end

  always_ff @(posedge clk) begin
    if (forward_now) begin
      record_write_address         <= {update_context, update_old.record_count[2:0]};
      record_write_data.reserved   <= '0;
      record_write_data.first_page <= {1'b0, pages_data.first_page};
      record_write_data.length     <= update_payload;
      record_write_data.offset     <= {2'b00, update_offset};
    end
  end

  // Last stage registers
  logic               last_close;
  logic               last_vacate;
  logic               last_check;
  logic               last_release;
  logic [PAGE_W-1:0]  last_release_head;
  logic [PAGE_W-1:0]  last_release_tail;
  rfe_events_t        last_events;
  job_t               last_job;
  logic [15:0]        last_sum;
  logic [16:0]        last_udp_plus;
  logic               last_length_ok;
  logic               last_udp_checksum_zero;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_valid <= 1'b0;
    else if (update_fire)
      last_valid <= 1'b1;
    else if (last_fire)
      last_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (update_fire) begin
      last_context           <= update_context;
      last_closing           <= update_close || (update_store && update_complete);
      last_close             <= update_close;
      last_vacate            <= update_vacate;
      last_check             <= update_store && update_complete;
      last_release           <= update_release;
      last_release_head      <= update_release_head;
      last_release_tail      <= update_release_tail;
      last_events                 <= '0;
      last_events.drop_timeout    <= reason_timeout;
      last_events.drop_duplicate  <= drop_duplicate;
      last_events.drop_collision  <= drop_collision;
      last_events.drop_no_page    <= reason_no_page;
      last_events.drop_header     <= drop_bad_length;
      last_events.drop_no_record  <= reason_no_record;
      last_job.context_index <= update_context;
      last_job.head_page     <= update_state.head_page;
      last_job.first_page    <= update_state.zero_page;
      last_job.first_slot    <= update_state.zero_slot;
      last_job.record_count  <= update_state.record_count;
      last_job.total_length  <= update_state.total_length;
      last_job.header_bytes  <= update_state.header_bytes;
      last_job.is_v6         <= update_state.is_v6;
      last_job.is_fragment   <= update_state.is_fragment;
      last_job.dont_fragment <= update_state.dont_fragment;
      last_job.overlap       <= update_state.overlap;
      last_job.one_page      <= (update_state.head_page == update_state.tail_page);
      last_job.spare         <= update_state.spare;
      last_job.tuser_meta    <= update_state.tuser_meta;
      last_sum               <= update_state.sum;
      last_udp_plus          <= {1'b0, update_state.udp_length} + 17'd17;
      last_length_ok         <= (update_state.udp_length == {2'b00, update_state.total_length})
                             && update_state.inner_length_ok;
      last_udp_checksum_zero <= update_state.udp_checksum_zero;
    end
  end

  always_comb begin
    job_state               = '0;
    job_state.head_page     = last_job.head_page;
    job_state.zero_page     = last_job.first_page;
    job_state.zero_slot     = last_job.first_slot;
    job_state.record_count  = last_job.record_count;
    job_state.total_length  = last_job.total_length;
    job_state.header_bytes  = last_job.header_bytes;
    job_state.is_v6         = last_job.is_v6;
    job_state.is_fragment   = last_job.is_fragment;
    job_state.dont_fragment = last_job.dont_fragment;
    job_state.overlap       = last_job.overlap;
    // Keep the one-page flag as the tail page's match with the head page, which the job read compares
    job_state.tail_page     = {last_job.head_page[PAGE_W-1:1], last_job.head_page[0] ^ !last_job.one_page};
    job_state.spare         = last_job.spare;
    job_state.tuser_meta    = last_job.tuser_meta;
  end

  // Last stage: check the completed datagram
  logic               check_low;
  logic               check_high;
  logic               checksum_ok;
  logic               length_ok;
  logic               check_pass;
  logic               check_fail;
  logic               release_needed;
  logic [PAGE_W-1:0]  release_head;
  logic               release_room;

  // Test a + b == total without a carry chain: the carry into each bit follows from the bits, and
  // must equal the carry out of the bit below
  function automatic logic sum_equals(input logic [17:0] a, input logic [17:0] b, input logic [17:0] total);
    logic [17:0] carry;
    logic        equal;
    carry = a ^ b ^ total;
    equal = !carry[0];
    for (int i = 0; i < 17; i++)
      equal = equal && (carry[i + 1] == ((a[i] && b[i]) || (a[i] && carry[i]) || (b[i] && carry[i])));
    return equal;
  endfunction

  // The folded sum is 16'hFFFF exactly when the plain sum, never 0 here, is a multiple of 65535
  assign check_low  = sum_equals({2'b00, last_sum}, {1'b0, last_udp_plus}, 18'd65535);
  assign check_high = sum_equals({2'b00, last_sum}, {1'b0, last_udp_plus}, 18'd131070);

  // A zero checksum over IPv6 passes only when the register allows it
  always_comb begin
    if (last_udp_checksum_zero)
      checksum_ok = !last_job.is_v6 || accept_zero_v6_checksum;
    else
      checksum_ok = last_job.overlap || check_low || check_high;
  end

  assign length_ok  = last_length_ok;
  assign check_fail = last_check && !(checksum_ok && length_ok);

  // Hold each release until the chain's last link write has gone out; the link queue sends one entry
  // a cycle, so the wait is the number of entries ahead of it
  localparam int RELEASE_DEPTH = 16;

  logic               release_busy;
  logic [2:0]         release_wait;
  logic [PAGE_W-1:0]  release_pending_head;
  logic [PAGE_W-1:0]  release_pending_tail;
  logic               release_push;
  logic               release_pop;
  logic [4:0]         release_count;
  logic [3:0]         release_read;
  logic [3:0]         release_write;
  logic [PAGE_W-1:0]  release_heads [RELEASE_DEPTH];
  logic [PAGE_W-1:0]  release_tails [RELEASE_DEPTH];

  // The last stage waits for release room whenever a check could fail, which keeps the check's
  // result off the path that closes the context
  assign release_needed = last_release || check_fail;
  assign release_head   = check_fail ? last_job.head_page : last_release_head;
  assign release_push   = release_busy && (release_wait == '0) && (release_count != 5'(RELEASE_DEPTH));
  assign release_room   = !release_busy || release_push;
  assign last_fire      = last_valid && (!(last_release || last_check) || release_room)
                       && (!last_queued_pending || write_room);
  assign check_pass     = last_fire && last_check && checksum_ok && length_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_busy <= 1'b0;
      release_wait <= '0;
    end else if (last_fire && release_needed) begin
      release_busy <= 1'b1;
      release_wait <= link_count - 3'(link_count != '0);
    end else begin
      if (release_push)
        release_busy <= 1'b0;
      if (release_wait != '0)
        release_wait <= release_wait - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (last_fire && release_needed) begin
      release_pending_head <= release_head;
      release_pending_tail <= last_release_tail;
    end
  end

  // Queue the releases, which the allocator may take more slowly than drops come
  assign release_pop = drop_release_valid && drop_release_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
      release_read  <= '0;
      release_write <= '0;
    end else begin
      if (release_push)
        release_write <= release_write + 4'd1;
      if (release_pop)
        release_read <= release_read + 4'd1;
      release_count <= release_count + 5'(release_push) - 5'(release_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (release_push) begin
      release_heads[release_write] <= release_pending_head;
      release_tails[release_write] <= release_pending_tail;
    end
  end

  assign drop_release_valid = (release_count != '0);
  assign drop_release_head  = release_heads[release_read];
  assign drop_release_tail  = release_tails[release_read];

  // Mark the entries between the update pointer and the write pointer, wrapped ones included
  logic [DEPTH-1:0]   entry_queued;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      entry_queued[i] = ({1'b0, 3'(i) - update_pointer[2:0]} < occupancy);
  end

  // Find a fragment that has joined the context of a vacating update, in the queue or at its key
  // event now; a fragment whose key event comes later misses the cleared tag
  logic               vacate_joined;
  logic               last_vacates;

  always_comb begin
    vacate_joined = key_join_valid && (key_hit_context == last_context);
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_queued[i] && (entry_context[i] == last_context)
          && (entry_accept[i] || entry_drop[i]) && !entry_stale[i])
        vacate_joined = 1'b1;
    end
  end

  assign last_vacates = last_fire && last_vacate && !vacate_joined;

  // Tag clear, context free and record slot return
  logic               last_clears;

  assign last_clears         = (last_fire && (last_close || last_check)) || last_vacates;
  assign close_stage         = last_clears || inject;
  assign close_stage_context = inject ? expired_index : last_context;
  assign close_valid         = close_stage;
  assign close_context       = close_stage_context;
  assign free_valid          = (last_fire && (last_close || check_fail)) || last_vacates;
  assign free_context        = last_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_events <= '0;
    end else begin
      update_events <= '0;
      if (last_fire) begin
        update_events <= last_events;
        update_events.drop_checksum <= last_check && !checksum_ok;
        update_events.drop_length   <= last_check && checksum_ok && !length_ok;
      end
    end
  end

  // Direct jobs: a completed datagram's job is held here, without a state write or read, while the
  // completion queue is empty; every held job is then older than every queued one
  localparam int DIRECT_DEPTH = 2;

  logic [1:0]         direct_count;
  job_t               direct_job [DIRECT_DEPTH];
  logic               last_direct;
  logic               direct_room;
  logic               last_direct_pending;
  logic               last_queued_pending;
  logic [1:0]         fetch_count;

  assign last_direct_pending = last_valid && last_check && last_direct;
  assign last_queued_pending = last_valid && last_check && !last_direct;
  assign direct_room = queue_empty && !last_queued_pending && (fetch_count == 2'd0)
                    && ((direct_count + 2'(last_direct_pending)) < 2'(DIRECT_DEPTH));

  always_ff @(posedge clk) begin
    if (update_fire)
      last_direct <= direct_room;
  end

  // Completion queue for the rest
  logic               queue_pop;
  logic               queue_empty;
  logic               queue_head_ready;
  logic [CTX_W-1:0]   queue_head;
  logic               job_held;
  logic               job_free;
  logic               job_taken;
  logic               direct_pop;
  logic               direct_push;
  logic               job_forward;

  // Jobs read from the queue: two may be on their way at once, waiting for the port, in the read
  // or staged behind the held job, so that a backlog leaves at one job every two cycles
  localparam int FETCH_DEPTH = 2;

  logic               fetch_return;
  logic [1:0]         staged_count;
  job_t               staged_job [FETCH_DEPTH];
  logic               staged_pop;
  logic               staged_push;
  logic               return_take;
  job_t               return_job;

  assign fetch_return = read_2_valid && read_2_job;
  assign fetch_count  = 2'(fetch_wait) + 2'(read_1_valid && read_1_job) + 2'(read_2_valid && read_2_job)
                      + staged_count;

  assign job_taken   = job_held && job_ready;
  assign job_free    = !job_held || job_taken;
  assign direct_pop  = job_free && (direct_count != 2'd0);
  assign staged_pop  = job_free && (direct_count == 2'd0) && (staged_count != 2'd0);
  assign return_take = job_free && (direct_count == 2'd0) && (staged_count == 2'd0) && fetch_return;
  assign staged_push = fetch_return && !return_take;
  assign job_forward = job_free && (direct_count == 2'd0) && (fetch_count == 2'd0) && check_pass
                    && (last_direct || queue_empty);
  assign direct_push = check_pass && last_direct && !job_forward;
  assign queue_push  = check_pass && !last_direct && !job_forward;
  assign queue_pop   = !queue_empty && queue_head_ready && (!fetch_wait || job_read)
                    && (fetch_count < 2'(FETCH_DEPTH));

  rfe_context_completion u_completion (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (queue_push),
    .push_context (last_context),
    .pop          (queue_pop),
    .empty        (queue_empty),
    .head_ready   (queue_head_ready),
    .head_context (queue_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      direct_count <= '0;
    else
      direct_count <= direct_count + 2'(direct_push) - 2'(direct_pop);
  end

  always_ff @(posedge clk) begin
    if (direct_pop)
      direct_job[0] <= direct_job[1];
    if (direct_push) begin
      if (direct_count - 2'(direct_pop) == 2'd0)
        direct_job[0] <= last_job;
      else
        direct_job[1] <= last_job;
    end
  end

  // Build a job from the context word that its read returns
  always_comb begin
    return_job               = '0;
    return_job.context_index = read_2_context;
    return_job.head_page     = read_state.head_page;
    return_job.first_page    = read_state.zero_page;
    return_job.first_slot    = read_state.zero_slot;
    return_job.record_count  = read_state.record_count;
    return_job.total_length  = read_state.total_length;
    return_job.header_bytes  = read_state.header_bytes;
    return_job.is_v6         = read_state.is_v6;
    return_job.is_fragment   = read_state.is_fragment;
    return_job.dont_fragment = read_state.dont_fragment;
    return_job.overlap       = read_state.overlap;
    return_job.one_page      = (read_state.head_page == read_state.tail_page);
    return_job.spare         = read_state.spare;
    return_job.tuser_meta    = read_state.tuser_meta;
  end

  // Stage the jobs read while another is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_count <= '0;
      fetch_wait   <= 1'b0;
    end else begin
      staged_count <= staged_count + 2'(staged_push) - 2'(staged_pop);
      if (queue_pop)
        fetch_wait <= 1'b1;
      else if (job_read)
        fetch_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (staged_pop)
      staged_job[0] <= staged_job[1];
    if (staged_push) begin
      if (staged_count - 2'(staged_pop) == 2'd0)
        staged_job[0] <= return_job;
      else
        staged_job[1] <= return_job;
    end
  end

  // Deliver jobs, oldest first
  always_ff @(posedge clk) begin
    if (!rst_n)
      job_held <= 1'b0;
    else if (job_free)
      job_held <= direct_pop || staged_pop || return_take || job_forward;
  end

  always_ff @(posedge clk) begin
    if (direct_pop)
      job <= direct_job[0];
    else if (staged_pop)
      job <= staged_job[0];
    else if (return_take)
      job <= return_job;
    else if (job_forward)
      job <= last_job;
  end

  always_ff @(posedge clk) begin
    if (queue_pop)
      job_context <= queue_head;
  end

  assign job_valid = job_held;

  // Offer an expired context to the update stage when no fragment of it is in flight
  logic               expired_in_flight;
  logic               expired_stale;
  logic               last_close_valid;
  logic [CTX_W-1:0]   last_close_context;
  logic               prev_close_valid;
  logic [CTX_W-1:0]   prev_close_context;

  always_comb begin
    expired_in_flight = (key_hit_valid && (key_hit_context == expired_index))
                     || (last_valid && (last_context == expired_index));
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_queued[i] && (entry_context[i] == expired_index)
          && ((entry_accept[i] && !entry_stale[i]) || entry_drop[i] || entry_timeout[i]))
        expired_in_flight = 1'b1;
    end
  end

  // Keep two cycles of tag clears, because the expired index is two cycles old
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_close_valid <= 1'b0;
      prev_close_valid <= 1'b0;
    end else begin
      last_close_valid <= close_stage;
      prev_close_valid <= last_close_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_close_context <= close_stage_context;
    prev_close_context <= last_close_context;
  end

  assign expired_stale = (last_close_valid && (last_close_context == expired_index))
                      || (prev_close_valid && (prev_close_context == expired_index))
                      || (verdict_clear_last && (verdict_clear_last_context == expired_index))
                      || (verdict_clear_prev && (verdict_clear_prev_context == expired_index));
  assign inject = expired_valid && !push_valid && (queue_free >= 4'd4)
               && !(last_fire && (last_close || last_check || last_vacate))
               && !expired_in_flight && !expired_stale;

endmodule
