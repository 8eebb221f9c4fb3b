// Context manager

module rfe_context
  import rfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              key_valid,
  output logic              key_ready,
  input  frag_key_t         key,
  input  logic [HDR_W-1:0]  key_header,
  output logic              verdict_valid,
  output verdict_t          verdict,
  output logic [CTX_W-1:0]  verdict_ahead_context,
  output logic              key_check_valid,
  output logic              key_check_mismatch,
  input  logic              end_valid,
  input  frag_end_t         frag_end,

  input  logic [9:0]        pages_available,
  output logic              reserve_valid,
  output logic [6:0]        reserve_pages,
  input  logic              pages_valid,
  input  frag_pages_t       frag_pages,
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

  output logic              job_valid,
  input  logic              job_ready,
  output job_t              job,
  input  logic              header_request,
  input  logic [CTX_W-1:0]  header_request_context,
  output logic              header_valid,
  output logic [HDR_W-1:0]  header,
  input  logic              finish_valid,
  input  logic [CTX_W-1:0]  finish_context,

  input  logic [23:0]       timeout_tick,
  input  logic [3:0]        age_limit,
  input  logic              accept_zero_v6_checksum,
  output logic [8:0]        contexts_in_use,
  output rfe_events_t       key_events,
  output rfe_events_t       update_events
);

  localparam int KEY_FIELD_W = 308;
  localparam int HOLD_DEPTH  = 8;
  localparam int HOLD_PTR_W  = $clog2(HOLD_DEPTH);
  localparam int HOLD_W      = 480;

  // The gather asks for at most three headers at a time, so three job requests can wait for the port
  localparam int REQUEST_DEPTH = 3;

  // Key handshake
  logic              key_fire;
  logic              k1_valid;
  frag_key_t         k1_key;
  logic [HDR_W-1:0]  k1_header;
  logic              s1_valid;
  frag_key_t         s1_key;
  logic [HDR_W-1:0]  s1_header;
  logic              s1_same_hash;
  logic [11:0]       s1_end_unit;
  logic              key_zero;
  logic              k1_zero;
  logic              s1_zero;

  assign key_fire = key_valid && key_ready;

  // Mark offset-0 fragments, which may need a hold entry for their header
  assign key_zero = key.is_fragment && (key.frag_offset == '0);

  // Verdict stage registers, one cycle behind
  logic              s2_valid;
  logic              s2_accept;
  logic [CTX_W-1:0]  s2_context;
  logic              s2_new_tag;
  logic              s2_drop;
  logic              s2_is_v6;
  logic              verdict_drop;

  // Take the key into registers on arrival; the tag compare runs in the next cycle and the verdict
  // stage in the one after
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k1_valid     <= 1'b0;
      s1_valid     <= 1'b0;
      k1_zero      <= 1'b0;
      s1_zero      <= 1'b0;
      s1_same_hash <= 1'b0;
    end else begin
      k1_valid     <= key_fire;
      s1_valid     <= k1_valid;
      k1_zero      <= key_fire && key_zero;
      s1_zero      <= k1_zero;
      s1_same_hash <= s1_valid && (k1_key.hash == s1_key.hash);
    end
  end

  always_ff @(posedge clk) begin
    k1_key    <= key;
    k1_header <= key_header;
    s1_key    <= k1_key;
    s1_header <= k1_header;
  end

  // Find the fragment's end in 8-byte units ahead of the run compare, which is the long path
  always_ff @(posedge clk) begin
    s1_end_unit <= {1'b0, k1_key.frag_offset[10:0]} + 12'(({1'b0, k1_key.payload_bytes} + 15'd7) >> 3);
  end

  // Take the gather's finish into a register near the pins
  logic              finish_valid_1;
  logic [CTX_W-1:0]  finish_context_1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      finish_valid_1 <= 1'b0;
    else
      finish_valid_1 <= finish_valid;
  end

  always_ff @(posedge clk) begin
    finish_context_1 <= finish_context;
  end

  // Tag table
  logic              match_any;
  logic [CTX_W-1:0]  match_index;
  logic              match_live;
  logic              pick_valid;
  logic [CTX_W-1:0]  pick_index;
  logic              expired_valid;
  logic [CTX_W-1:0]  expired_index;
  logic              close_valid;
  logic [CTX_W-1:0]  close_context;
  logic              free_valid;
  logic [CTX_W-1:0]  free_context;

  logic              take;
  logic              key_compare;
  logic              drop_datagram;
  logic [CTX_W-1:0]  hit_context;

  rfe_context_tags u_tags (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lookup_hash     (key.hash),
    .match_any       (match_any),
    .match_index     (match_index),
    .pick_valid      (pick_valid),
    .pick_index      (pick_index),
    .allocate        (take),
    .allocate_tagged (s1_key.is_fragment),
    .allocate_hash   (s1_key.hash),
    .verdict_clear   (drop_datagram),
    .hit_index       (hit_context),
    .close_valid     (close_valid),
    .close_index     (close_context),
    .free_valid      (free_valid),
    .free_index      (free_context),
    .finish_valid    (finish_valid_1),
    .finish_index    (finish_context_1),
    .timeout_tick    (timeout_tick),
    .age_limit       (age_limit),
    .expired_valid   (expired_valid),
    .expired_index   (expired_index),
    .contexts_in_use (contexts_in_use)
  );

  // Resolve the hit, taking a tag written by the key just ahead
  logic              bypass;
  logic              hit_direct;
  logic              hit;
  logic              too_long;
  logic signed [11:0] pages_left;
  logic              pages_ok;

  // Drop a match whose tag was cleared while it was compared
  logic              close_last;
  logic [CTX_W-1:0]  close_last_context;

  always_ff @(posedge clk) begin
    if (!rst_n)
      close_last <= 1'b0;
    else
      close_last <= close_valid;
  end

  always_ff @(posedge clk) begin
    close_last_context <= close_context;
  end

  assign match_live  = !(s2_valid && s2_drop && (s2_context == match_index))
                    && !(close_last && (close_last_context == match_index));
  assign bypass      = s1_same_hash && s2_valid && s2_new_tag;
  assign hit_direct  = match_any && match_live;
  assign hit         = s1_key.is_fragment && (bypass || hit_direct);
  assign hit_context = bypass ? s2_context : match_index;
  assign too_long    = ({s1_key.frag_offset, 3'b000} + {2'b00, s1_key.payload_bytes}) > 16'(MAX_DGRAM_BYTES);

  // Count the pages reserved one cycle ago, which the allocator has not yet subtracted
  assign pages_left = $signed({2'b00, pages_available})
                    - $signed({5'b00000, (reserve_valid ? reserve_pages : 7'd0)});
  assign pages_ok   = (pages_left >= $signed({5'b00000, s1_key.pages_needed}));

  // Decide the verdict
  logic              accept;
  logic              reject_header;
  logic              reject_too_long;
  logic              reject_no_context;
  logic              reject_no_page;
  logic [CTX_W-1:0]  verdict_context;

  always_comb begin
    accept            = 1'b0;
    take              = 1'b0;
    drop_datagram     = 1'b0;
    reject_header     = 1'b0;
    reject_too_long   = 1'b0;
    reject_no_context = 1'b0;
    reject_no_page    = 1'b0;
    if (!s1_valid) begin
      accept = 1'b0;
    end else if (s1_key.header_error) begin
      reject_header = 1'b1;
    end else if (hit) begin
      if (too_long) begin
        reject_too_long = 1'b1;
        drop_datagram   = 1'b1;
      end else if (!pages_ok) begin
        reject_no_page = 1'b1;
        drop_datagram  = 1'b1;
      end else begin
        accept = 1'b1;
      end
    end else begin
      if (too_long)
        reject_too_long = 1'b1;
      else if (!pick_valid)
        reject_no_context = 1'b1;
      else if (!pages_ok)
        reject_no_page = 1'b1;
      else begin
        accept = 1'b1;
        take   = 1'b1;
      end
    end
  end

  assign key_compare     = accept && hit;
  assign verdict_context = hit ? hit_context : pick_index;

  // A hit on a context that closes in this cycle makes the fragment a duplicate
  logic              push_stale;

  assign push_stale = hit_direct && !bypass && close_valid && (close_context == match_index);

  // Name a hit that joins its context at this key event, as an accepted fragment or a datagram drop
  logic              key_join;

  assign key_join = s1_valid && s1_key.is_fragment && !s1_key.header_error && hit_direct && !bypass;

  // Update stage
  logic [2:0]        push_slot;
  logic [3:0]        queue_free;
  logic              compare_valid;
  logic [2:0]        compare_slot;
  logic              compare_mismatch;
  logic              zero_update_valid;
  logic              zero_update_store;
  logic [CTX_W-1:0]  zero_update_context;

  rfe_context_update u_update (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .scan_en                    (scan_en),
    .push_valid                 (s1_valid),
    .push_context               (verdict_context),
    .push_accept                (accept),
    .push_allocated             (take),
    .push_drop                  (drop_datagram),
    .push_compare               (key_compare),
    .push_stale                 (push_stale),
    .push_is_v6                 (s1_key.is_v6),
    .push_is_fragment           (s1_key.is_fragment),
    .push_offset                (s1_key.frag_offset[10:0]),
    .push_more                  (s1_key.more_fragments),
    .push_payload_bytes         (s1_key.payload_bytes),
    .push_end_unit              (s1_end_unit),
    .push_address_sum           (s1_key.address_sum),
    .push_tuser_meta            (s1_key.tuser_meta),
    .push_dont_fragment         (s1_key.dont_fragment),
    .push_header_bytes          (s1_key.header_bytes),
    .push_slot                  (push_slot),
    .queue_free                 (queue_free),
    .compare_valid              (compare_valid),
    .compare_slot               (compare_slot),
    .compare_mismatch           (compare_mismatch),
    .end_valid                  (end_valid),
    .frag_end                   (frag_end),
    .pages_valid                (pages_valid),
    .frag_pages                 (frag_pages),
    .expired_valid              (expired_valid),
    .expired_index              (expired_index),
    .key_hit_valid              (s1_valid && hit_direct),
    .key_hit_context            (match_index),
    .key_join_valid             (key_join),
    .verdict_clear_last         (s2_valid && s2_drop),
    .verdict_clear_last_context (s2_context),
    .verdict_clear_prev         (verdict_valid && verdict_drop),
    .verdict_clear_prev_context (verdict.context_index),
    .close_valid                (close_valid),
    .close_context              (close_context),
    .free_valid                 (free_valid),
    .free_context               (free_context),
    .link_write_valid           (link_write_valid),
    .link_write_page            (link_write_page),
    .link_write_entry           (link_write_entry),
    .record_write_valid         (record_write_valid),
    .record_write_address       (record_write_address),
    .record_write_data          (record_write_data),
    .record_hint_valid          (record_hint_valid),
    .record_hint_context        (record_hint_context),
    .drop_release_valid         (drop_release_valid),
    .drop_release_ready         (drop_release_ready),
    .drop_release_head          (drop_release_head),
    .drop_release_tail          (drop_release_tail),
    .zero_update_valid          (zero_update_valid),
    .zero_update_store          (zero_update_store),
    .zero_update_context        (zero_update_context),
    .job_valid                  (job_valid),
    .job_ready                  (job_ready),
    .job                        (job),
    .accept_zero_v6_checksum    (accept_zero_v6_checksum),
    .update_events              (update_events)
  );

  // Hold the key back while the queue could not take every key in flight; one more entry is kept
  // for a timeout, which the update stage inserts only in a cycle without a verdict
  logic signed [5:0] queue_room;

  assign queue_room = $signed({2'b00, queue_free}) - $signed({5'b00000, s1_valid})
                    - $signed({5'b00000, k1_valid}) - $signed({5'b00000, key_fire});

  // Reserve the fragment's pages
  always_ff @(posedge clk) begin
    if (!rst_n)
      reserve_valid <= 1'b0;
    else
      reserve_valid <= accept;
  end

  always_ff @(posedge clk) begin
    reserve_pages <= s1_key.pages_needed;
  end

  // Carry the verdict to its fixed delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      verdict_valid <= 1'b0;
      key_events    <= '0;
    end else begin
      s2_valid                   <= s1_valid;
      verdict_valid              <= s2_valid;
      key_events                 <= '0;
      key_events.drop_header     <= reject_header;
      key_events.drop_too_long   <= reject_too_long;
      key_events.drop_no_context <= reject_no_context;
      key_events.drop_no_page    <= reject_no_page;
    end
  end

  always_ff @(posedge clk) begin
    s2_accept             <= accept;
    s2_context            <= verdict_context;
    s2_new_tag            <= take && s1_key.is_fragment;
    s2_drop               <= drop_datagram;
    s2_is_v6              <= s1_key.is_v6;
    verdict_drop          <= s2_drop;
    verdict.accept        <= s2_accept;
    verdict.context_index <= s2_context;
  end

  assign verdict_ahead_context = s2_context;

  // Header store port: key accesses first, then held headers, then job headers in job order; a job's
  // request goes to the port at once when none waits
  logic [REQUEST_DEPTH-1:0] header_pending;
  logic [REQUEST_DEPTH-1:0] header_kept;
  logic [CTX_W-1:0]  header_pending_context [REQUEST_DEPTH];
  logic              header_grant;
  logic              header_direct;
  logic              header_queue;
  logic              header_port_enable;
  logic              header_port_write;
  logic [CTX_W-1:0]  header_port_address;
  logic [HDR_W-1:0]  header_port_data;
  logic [HDR_W-1:0]  header_port_read;

  // An offset-0 fragment that hits its context only reads the stored header for its key compare. Its
  // own header waits in a hold entry until its update, and is written only if the update stores the
  // fragment, so a fragment dropped alone leaves the stored header as it was. Entries are taken, decided
  // and written in key event order, so the newest stored offset-0 fragment writes last.
  logic [HOLD_PTR_W:0]   hold_push_pointer;
  logic [HOLD_PTR_W:0]   hold_decide_pointer;
  logic [HOLD_PTR_W:0]   hold_pop_pointer;
  logic [HOLD_PTR_W-1:0] hold_push_index;
  logic [HOLD_PTR_W-1:0] hold_decide_index;
  logic [HOLD_PTR_W-1:0] hold_head;
  logic [HOLD_DEPTH-1:0] hold_ready;
  logic [CTX_W-1:0]      hold_context [HOLD_DEPTH];
  logic [HOLD_W-1:0]     hold_data [HOLD_DEPTH];
  logic                  hold_push;
  logic                  hold_decided;
  logic                  hold_pop;
  logic                  hold_write;
  logic                  hold_waiting;
  logic                  hold_single;
  logic                  hold_serve;
  logic                  serve_1;
  logic                  serve_2;
  logic [CTX_W-1:0]      job_header_context;

  assign hold_push_index   = hold_push_pointer[HOLD_PTR_W-1:0];
  assign hold_decide_index = hold_decide_pointer[HOLD_PTR_W-1:0];
  assign hold_head         = hold_pop_pointer[HOLD_PTR_W-1:0];
  assign hold_push         = key_compare && s1_zero;
  assign hold_decided      = (hold_decide_pointer != hold_pop_pointer);
  assign hold_waiting      = |hold_ready;

  // Write a held header only in a cycle without a key, so that the data select starts from flops
  assign hold_write = hold_ready[hold_head] && !s1_valid;

  // Serve a waiting job of the head entry's context from the entry while it is written, so that the
  // job's header costs no later port cycle. Only the last entry waiting to be written may serve it,
  // because a newer stored offset-0 fragment of the same context would write after it. The entry
  // stays until its data has gone into the header register two cycles later.
  assign job_header_context = header_pending[0] ? header_pending_context[0] : header_request_context;
  assign hold_single        = ((hold_ready & ~(HOLD_DEPTH'(1) << hold_head)) == '0);
  assign hold_serve         = hold_write && hold_single && (header_pending[0] || header_request)
                           && (job_header_context == hold_context[hold_head]);
  assign hold_pop           = hold_decided && !hold_serve && !serve_1
                           && (!hold_ready[hold_head] || hold_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_push_pointer   <= '0;
      hold_decide_pointer <= '0;
      hold_pop_pointer    <= '0;
    end else begin
      if (hold_push)
        hold_push_pointer <= hold_push_pointer + 1'b1;
      if (zero_update_valid)
        hold_decide_pointer <= hold_decide_pointer + 1'b1;
      if (hold_pop)
        hold_pop_pointer <= hold_pop_pointer + 1'b1;
    end
  end

  // Hold the key back too while the hold entries could not take every offset-0 fragment in flight
  logic [HOLD_PTR_W:0]   hold_used;
  logic [HOLD_PTR_W+1:0] hold_claims;

  assign hold_used   = hold_push_pointer - hold_pop_pointer;
  assign hold_claims = (HOLD_PTR_W+2)'(hold_used) + (HOLD_PTR_W+2)'(s1_zero)
                     + (HOLD_PTR_W+2)'(k1_zero) + (HOLD_PTR_W+2)'(key_fire && key_zero);

  always_ff @(posedge clk) begin
    if (!rst_n)
      key_ready <= 1'b0;
    else
      key_ready <= (queue_room >= 6'sd2) && (hold_claims < (HOLD_PTR_W+2)'(HOLD_DEPTH));
  end

  // Mark each stored fragment's entry for writing. A context freed while its entry waits drops the
  // write, because the next owner writes its own header two cycles later at the earliest.
  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      if (!rst_n)
        hold_ready[i] <= 1'b0;
      else if (zero_update_valid && (hold_decide_index == HOLD_PTR_W'(i)))
        hold_ready[i] <= zero_update_store;
      else if ((hold_write && (hold_head == HOLD_PTR_W'(i)))
               || (free_valid && (free_context == hold_context[i])))
        hold_ready[i] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      if (zero_update_valid && (hold_decide_index == HOLD_PTR_W'(i)))
        hold_context[i] <= zero_update_context;
    end
  end

  // Load the next entry with every offset-0 fragment at the verdict stage; only a hit keeps it
  for (genvar i = 0; i < HOLD_DEPTH; i++) begin : g_hold
    logic              hold_clock;
    logic [HOLD_W-1:0] hold_inverted;

    rfe_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (s1_zero && (hold_push_index == HOLD_PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    // Store the header inverted, so that the flops' inverted output gives the true value
    always_ff @(posedge hold_clock) begin
      hold_inverted <= ~s1_header[HOLD_W-1:0];
    end

    assign hold_data[i] = ~hold_inverted;
  end

  assign header_grant  = header_pending[0] && ((!accept && !hold_waiting) || hold_serve);
  assign header_direct = header_request && !header_pending[0] && ((!accept && !hold_waiting) || hold_serve);
  assign header_queue  = header_request && !header_direct;

  // Keep the waiting requests in order from entry 0; a grant moves them down by one
  assign header_kept = header_grant ? (header_pending >> 1) : header_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      header_pending <= '0;
    else if (header_queue)
      header_pending <= {header_kept[REQUEST_DEPTH-2:0], 1'b1};
    else
      header_pending <= header_kept;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUEST_DEPTH; i++) begin
      if (header_queue && !header_kept[i] && ((i == 0) || header_kept[i == 0 ? 0 : i - 1]))
        header_pending_context[i] <= header_request_context;
      else if (header_grant && (i + 1 < REQUEST_DEPTH))
        header_pending_context[i] <= header_pending_context[i + 1 < REQUEST_DEPTH ? i + 1 : i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_port_enable <= 1'b0;
      header_port_write  <= 1'b0;
    end else begin
      header_port_enable <= accept || hold_write || header_grant || header_direct;
      header_port_write  <= take || hold_write;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      header_port_address <= verdict_context;
    else if (hold_write)
      header_port_address <= hold_context[hold_head];
    else if (header_pending[0])
      header_port_address <= header_pending_context[0];
    else
      header_port_address <= header_request_context;
    header_port_data <= hold_write ? {{(HDR_W-HOLD_W){1'b0}}, hold_data[hold_head]} : s1_header;
  end

  for (genvar m = 0; m < 4; m++) begin : g_header
    rfe_sram_256x128 u_header_ram (
      .clk        (clk),
      .enable     (header_port_enable),
      .write      (header_port_write),
      .address    (header_port_address),
      .write_data (header_port_data[m*128 +: 128]),
      .read_data  (header_port_read[m*128 +: 128])
    );
  end

  // Follow each header read to its data
  logic              header_1_valid;
  logic              header_1_job;
  logic [2:0]        header_1_slot;
  logic              header_2_valid;
  logic              header_2_job;
  logic [2:0]        header_2_slot;
  logic              compare_ready;
  logic [2:0]        compare_ready_slot;
  logic [KEY_FIELD_W-1:0] key_field_3;
  logic              key_is_v6_3;
  logic [KEY_FIELD_W-1:0] key_field_4;
  logic              key_is_v6_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_1_valid <= 1'b0;
      header_2_valid <= 1'b0;
      serve_1        <= 1'b0;
      serve_2        <= 1'b0;
      header_valid   <= 1'b0;
      compare_ready  <= 1'b0;
    end else begin
      header_1_valid <= key_compare || header_grant || header_direct;
      header_2_valid <= header_1_valid;
      serve_1        <= hold_serve;
      serve_2        <= serve_1;
      header_valid   <= header_2_valid && header_2_job;
      compare_ready  <= header_2_valid && !header_2_job;
    end
  end

  always_ff @(posedge clk) begin
    header_1_job       <= !key_compare;
    header_1_slot      <= push_slot;
    header_2_job       <= header_1_job;
    header_2_slot      <= header_1_slot;
    compare_ready_slot <= header_2_slot;
    if (serve_2)
      header <= {{(HDR_W-HOLD_W){1'b0}}, hold_data[hold_head]};
    else if (header_2_valid)
      header <= header_port_read;
  end

  // Take the key bytes of a header for both versions: version, identification and protocol of
  // IPv4, the addresses of both, the identification of IPv6
  function automatic logic [KEY_FIELD_W-1:0] key_bytes(input logic [HDR_W-1:0] bytes);
    return {bytes[7:4], bytes[8*6-1:8*4], bytes[8*40-1:8*8], bytes[8*48-1:8*44]};
  endfunction

  // Compare the full key of a hit with the stored header, choosing the version's bytes after the
  // compare so that no select sits in front of it
  logic [KEY_FIELD_W-1:0] key_difference;
  logic                   mismatch_v4;
  logic                   mismatch_v6;

  always_ff @(posedge clk) begin
    key_field_3 <= key_bytes(header_port_data);
    key_is_v6_3 <= s2_is_v6;
    key_field_4 <= key_field_3;
    key_is_v6_4 <= key_is_v6_3;
  end

  assign key_difference = key_bytes(header) ^ key_field_4;

  // Pick the fields out of the difference: version at 307:304, IPv4 identification at 303:288,
  // IPv4 addresses at 127:64 and protocol at 47:40, IPv6 addresses at 287:32 and identification at 31:0
  assign mismatch_v4 = (|key_difference[307:304]) || (|key_difference[303:288])
                    || (|key_difference[127:64]) || (|key_difference[47:40]);
  assign mismatch_v6 = (|key_difference[307:304]) || (|key_difference[287:0]);

  // Register the result before it goes to the waiting fragment
  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= compare_ready;
  end

  always_ff @(posedge clk) begin
    compare_slot     <= compare_ready_slot;
    compare_mismatch <= key_is_v6_4 ? mismatch_v6 : mismatch_v4;
  end

  assign key_check_valid    = compare_valid;
  assign key_check_mismatch = compare_mismatch;

endmodule
