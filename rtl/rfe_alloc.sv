// Fragment-order list and page allocator

module rfe_alloc
  import rfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  pay_valid,
  input  logic                  pay_first,
  input  logic                  pay_last,
  input  logic [5:0]            pay_bytes,
  input  logic [BEAT_W-1:0]     pay_data,
  input  logic                  verdict_valid,
  input  verdict_t              verdict,
  input  logic [CTX_W-1:0]      verdict_ahead_context,
  input  logic                  key_check_valid,
  input  logic                  key_check_mismatch,
  input  logic                  end_valid,
  input  logic                  end_length_error,

  output logic                  page_write_valid,
  output logic [BANK_W-1:0]     page_write_bank,
  output logic [ROW_ADDR_W-1:0] page_write_row,
  output logic [BEAT_W-1:0]     page_write_data,

  output logic [9:0]            pages_available,
  input  logic                  reserve_valid,
  input  logic [6:0]            reserve_pages,
  output logic                  pages_valid,
  output frag_pages_t           frag_pages,
  input  logic                  link_write_valid,
  input  logic [PAGE_W-1:0]     link_write_page,
  input  link_entry_t           link_write_entry,
  input  logic                  record_write_valid,
  input  logic [10:0]           record_write_address,
  input  record_t               record_write_data,
  input  logic                  record_hint_valid,
  input  logic [CTX_W-1:0]      record_hint_context,
  input  logic                  drop_release_valid,
  output logic                  drop_release_ready,
  input  logic [PAGE_W-1:0]     drop_release_head,
  input  logic [PAGE_W-1:0]     drop_release_tail,

  input  logic [NUM_BANKS-1:0]  gather_banks,
  input  logic                  record_read_valid,
  output logic                  record_read_ready,
  input  logic [10:0]           record_read_address,
  output logic                  record_read_data_valid,
  output record_t               record_read_data,
  output logic                  record_hint_pending,
  output logic [CTX_W-1:0]      record_hint_pending_context,
  output logic                  record_hint_data_valid,
  output logic [10:0]           record_hint_data_address,
  input  logic                  link_read_valid,
  output logic                  link_read_ready,
  input  logic [PAGE_W-1:0]     link_read_page,
  output logic                  link_read_data_valid,
  output link_entry_t           link_read_data,
  input  logic                  gather_release_valid,
  output logic                  gather_release_ready,
  input  logic [PAGE_W-1:0]     gather_release_head,

  output logic [9:0]            free_pages
);

  // An early page end takes a page beyond the fragment's reservation, and pages_available shows
  // it one cycle late. Early ends therefore wait for enough spare pages that the largest fragment
  // still fits after one.
  localparam int EARLY_SPARE = 67;
  localparam int RESERVE_DEPTH = 8;
  localparam int WALK_DEPTH = 5;
  localparam int WALK_TAG_W = $clog2(WALK_DEPTH);

  // Pages returned by the release engine, one of each bank parity a cycle
  logic [1:0]                      free_valid;
  logic [NUM_BANKS-1:0]            free_bank;
  logic [1:0][SLOTS_PER_BANK-1:0]  free_slot;

  // Gather banks
  logic [NUM_BANKS-1:0] gather_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      gather_busy_q <= '0;
    else
      gather_busy_q <= gather_banks;
  end

  // Free lists, held as a mask of taken slots because the flops' inverted outputs then give the
  // free mask without inverters
  logic [NUM_BANKS-1:0][SLOTS_PER_BANK-1:0] taken_q;
  logic [NUM_BANKS-1:0][SLOTS_PER_BANK-1:0] free_mask;
  logic [NUM_BANKS-1:0][5:0]                free_count_q;
  logic [9:0]                               free_total_q;

  // Candidate pages, one cycle ahead
  logic [1:0][1:0]                candidate_valid;
  logic [1:0][1:0][BANK_W-1:0]    candidate_bank;
  logic [1:0][1:0][SLOT_W-1:0]    candidate_slot;
  logic [1:0][1:0][NUM_BANKS-1:0] candidate_onehot;

  rfe_alloc_pick u_pick (
    .clk              (clk),
    .rst_n            (rst_n),
    .free_count       (free_count_q),
    .free_mask        (free_mask),
    .gather_busy      (gather_busy_q),
    .free_bank        (free_bank),
    .free_slot        (free_slot),
    .candidate_valid  (candidate_valid),
    .candidate_bank   (candidate_bank),
    .candidate_slot   (candidate_slot),
    .candidate_onehot (candidate_onehot)
  );

  // Open page of the page writer
  logic                 open_valid_q;
  logic [BANK_W-1:0]    open_bank_q;
  logic [SLOT_W-1:0]    open_slot_q;
  logic [NUM_BANKS-1:0] open_onehot_q;
  logic [3:0]           open_rows_q;
  logic [8:0]           open_fill_q;

  // Drop candidates in the open page's bank, which is also the one taken last cycle, and for a
  // fragment's first page those in its datagram's tail bank
  logic [NUM_BANKS-1:0] tail_mask_q;
  logic [1:0][1:0] candidate_usable;
  logic [1:0][1:0] candidate_busy;
  logic [1:0]      side_valid;
  logic [1:0]      side_second;
  logic [1:0]      side_busy;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 2; r++) begin
        candidate_usable[p][r] = candidate_valid[p][r] && !(open_valid_q && |(candidate_onehot[p][r] & open_onehot_q))
                                 && !(pay_first && |(candidate_onehot[p][r] & tail_mask_q));
        candidate_busy[p][r]   = |(candidate_onehot[p][r] & gather_busy_q);
      end
      side_valid[p]  = candidate_usable[p][0] || candidate_usable[p][1];
      side_second[p] = !candidate_usable[p][0];
      side_busy[p]   = side_second[p] ? candidate_busy[p][1] : candidate_busy[p][0];
    end
  end

  // Prefer a bank the gather leaves alone, then the other parity
  logic                 prefer_odd;
  logic                 choose_odd;
  logic                 chosen_valid;
  logic                 chosen_busy;
  logic                 chosen_second;
  logic [BANK_W-1:0]    chosen_bank;
  logic [SLOT_W-1:0]    chosen_slot;
  logic [NUM_BANKS-1:0] chosen_onehot;
  logic [PAGE_W-1:0]    chosen_page;

  assign prefer_odd = open_valid_q && !open_bank_q[0];

  always_comb begin
    if (side_valid[0] && side_valid[1])
      choose_odd = (side_busy[0] != side_busy[1]) ? side_busy[0] : prefer_odd;
    else
      choose_odd = side_valid[1];
  end

  assign chosen_valid  = side_valid[0] || side_valid[1];
  assign chosen_busy   = side_busy[choose_odd];
  assign chosen_second = side_second[choose_odd];
  assign chosen_bank   = candidate_bank[choose_odd][chosen_second];
  assign chosen_slot   = candidate_slot[choose_odd][chosen_second];
  assign chosen_onehot = candidate_onehot[choose_odd][chosen_second];
  assign chosen_page   = {chosen_bank, chosen_slot};

  // Reservations in fragment order
  logic                                reserve_head_pop;
  logic                                reserve_push;
  logic [6:0]                          reserve_head;
  logic                                reserve_empty;
  logic                                reserve_full;
  logic [6:0]                          reserve_new;
  logic                                fragment_start;
  logic [6:0]                          frag_reserved_q;
  logic [6:0]                          reserved_now;
  logic [9:0]                          outstanding_q;
  logic [9:0]                          spare_needed;

  assign reserve_new      = reserve_valid ? reserve_pages : 7'd0;
  assign fragment_start   = pay_valid && pay_first;
  assign reserve_head_pop = fragment_start && !reserve_empty;
  assign reserve_push     = reserve_valid && !(fragment_start && reserve_empty);

  rfe_alloc_fifo #(
    .WIDTH (7),
    .DEPTH (RESERVE_DEPTH)
  ) u_reserve (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (reserve_push),
    .push_data   (reserve_pages),
    .pop         (reserve_head_pop),
    .head        (reserve_head),
    .empty       (reserve_empty),
    .full        (reserve_full)
  );

  // Check the reservation queue
  assert property (@(posedge clk) disable iff (!rst_n) !(reserve_push && reserve_full && !reserve_head_pop));

  always_comb begin
    if (!pay_first)
      reserved_now = frag_reserved_q;
    else if (!reserve_empty)
      reserved_now = reserve_head;
    else
      reserved_now = reserve_new;
  end

  assign spare_needed = 10'(EARLY_SPARE) + {3'd0, reserve_new};

  // Page writer decisions
  logic       link_queue_low;
  logic       frag_failed_q;
  logic       frag_has_pages_q;
  logic [PAGE_W-1:0] frag_first_page_q;
  logic       empty_beat;
  logic       discard;
  logic       open_full;
  logic       open_busy;
  logic       need_page;
  logic       early_end;
  logic       take;
  logic       fail_now;
  logic       write_now;
  logic       reserved_take;
  logic [8:0] fill_sum;
  logic [2:0] link_context_count;

  // Hold early ends while the context manager's link writes queue up, because the page writer's
  // link write goes first and could otherwise fill the queue.
  assign link_queue_low = link_context_count < 3'd2;

  assign empty_beat     = pay_first && pay_last && (pay_bytes == 6'd0);
  assign discard        = !pay_first && frag_failed_q;
  assign open_full      = open_rows_q[3];
  assign open_busy      = |(open_onehot_q & gather_busy_q);
  assign need_page      = pay_valid && !discard && (pay_first ? !empty_beat : open_full);
  assign early_end      = pay_valid && !pay_first && !discard && !open_full && open_busy && chosen_valid
                          && !chosen_busy && (pages_available >= spare_needed) && link_queue_low;
  assign take           = (need_page || early_end) && chosen_valid;
  assign fail_now       = need_page && !chosen_valid;
  assign write_now      = pay_valid && !discard && !empty_beat && !fail_now;
  assign reserved_take  = take && (reserved_now != 7'd0);
  assign fill_sum       = open_fill_q + {3'd0, pay_bytes};

  // Open page and fragment state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid_q     <= 1'b0;
      frag_failed_q    <= 1'b0;
      frag_has_pages_q <= 1'b0;
    end else if (pay_valid) begin
      if (take)
        open_valid_q <= 1'b1;
      if (pay_first) begin
        frag_failed_q    <= fail_now;
        frag_has_pages_q <= take;
      end else if (fail_now) begin
        frag_failed_q    <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      open_bank_q   <= chosen_bank;
      open_slot_q   <= chosen_slot;
      open_onehot_q <= chosen_onehot;
      open_rows_q   <= 4'd1;
      open_fill_q   <= {3'd0, pay_bytes};
    end else if (write_now) begin
      open_rows_q   <= open_rows_q + 4'd1;
      open_fill_q   <= fill_sum;
    end
    if (fragment_start)
      frag_first_page_q <= chosen_page;
    if (pay_valid)
      frag_reserved_q <= reserved_now - 7'(reserved_take);
  end

  // Row writes to the page buffer
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      page_write_valid <= 1'b0;
    else
      page_write_valid <= write_now;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      page_write_bank <= chosen_bank;
      page_write_row  <= {chosen_slot, 3'd0};
    end else begin
      page_write_bank <= open_bank_q;
      page_write_row  <= {open_slot_q, open_rows_q[2:0]};
    end
  end

  rfe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pay_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    page_write_data <= pay_data;

  // Link of each page left inside a fragment
  logic              writer_link_valid_q;
  logic [PAGE_W-1:0] writer_link_page_q;
  link_entry_t       writer_link_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      writer_link_valid_q <= 1'b0;
    else
      writer_link_valid_q <= take && !pay_first;
  end

  always_ff @(posedge clk) begin
    writer_link_page_q            <= {open_bank_q, open_slot_q};
    writer_link_entry_q.next_page <= chosen_page;
    writer_link_entry_q.fill      <= open_fill_q;
    writer_link_entry_q.last      <= 1'b0;
  end

  // Pages event after the last beat
  logic has_pages_now;

  assign has_pages_now = pay_first ? take : frag_has_pages_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pages_valid <= 1'b0;
    else
      pages_valid <= pay_valid && pay_last;
  end

  always_ff @(posedge clk) begin
    if (pay_valid && pay_last) begin
      frag_pages.has_pages <= has_pages_now;
      frag_pages.failed    <= fail_now || discard;
      if (!has_pages_now) begin
        frag_pages.first_page <= '0;
        frag_pages.last_page  <= '0;
        frag_pages.last_fill  <= '0;
      end else begin
        frag_pages.first_page <= pay_first ? chosen_page : frag_first_page_q;
        if (take) begin
          frag_pages.last_page <= chosen_page;
          frag_pages.last_fill <= {3'd0, pay_bytes};
        end else begin
          frag_pages.last_page <= {open_bank_q, open_slot_q};
          frag_pages.last_fill <= write_now ? fill_sum : open_fill_q;
        end
      end
    end
  end

  // Datagram tail banks
  // A fragment's first page must leave the bank of its datagram's tail page, which the context
  // manager knows only at the fragment's update, after the page is taken. The table keeps for
  // each context the bank of the last page of its latest fragment that joins its chain. Every
  // accepted fragment joins, unless its full key differs from the stored one or its frame length
  // is wrong, and both are known by the cycle before the next fragment's first page. A fragment
  // that ends in that cycle is the open page, which is avoided anyway. The table is read a cycle
  // ahead of each verdict, from the context that the verdict stage holds, because a fragment's
  // first page can follow its verdict by one cycle.
  localparam int VERDICT_DEPTH = 4;
  localparam int VERDICT_COUNT_W = $clog2(VERDICT_DEPTH + 1);

  logic [NUM_CONTEXTS-1:0][BANK_W-1:0]   tail_bank_q;
  logic [NUM_CONTEXTS-1:0]               tail_known_q;
  logic [VERDICT_DEPTH-1:0][CTX_W-1:0]   verdict_context_q;
  logic [VERDICT_DEPTH-1:0][BANK_W-1:0]  verdict_tail_q;
  logic [VERDICT_DEPTH-1:0]              verdict_tail_known_q;
  logic [BANK_W-1:0]                     ahead_bank_q;
  logic                                  ahead_known_q;
  logic                                  commit;
  logic                                  pending_valid_q;
  logic                                  pending_pages_q;
  logic                                  pending_end_q;
  logic                                  pending_length_error_q;
  logic [CTX_W-1:0]                      pending_context_q;
  logic [BANK_W-1:0]                     pending_bank_q;
  logic [BANK_W-1:0]                     incoming_bank;
  logic                                  incoming_known;
  logic [VERDICT_COUNT_W-1:0]            verdict_count_q;
  logic [VERDICT_COUNT_W-1:0]            verdict_base;
  logic                                  verdict_accept;
  logic [CTX_W-1:0]                      frag_context_q;
  logic [CTX_W-1:0]                      finish_context;
  logic [BANK_W-1:0]                     finish_bank;
  logic                                  finish_now;

  assign verdict_accept = verdict_valid && verdict.accept;
  assign finish_now     = pay_valid && pay_last;
  assign finish_context = pay_first ? verdict_context_q[0] : frag_context_q;
  assign finish_bank    = take ? chosen_bank : open_bank_q;

  // Queue the contexts of accepted fragments, with their tail banks, until their first beat
  assign verdict_base = verdict_count_q - VERDICT_COUNT_W'(fragment_start);

  always_ff @(posedge clk) begin
    if (!rst_n)
      verdict_count_q <= '0;
    else
      verdict_count_q <= verdict_base + VERDICT_COUNT_W'(verdict_accept);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < VERDICT_DEPTH; i++) begin
      if (verdict_accept && (verdict_base == VERDICT_COUNT_W'(i))) begin
        verdict_context_q[i]    <= verdict.context_index;
        verdict_tail_q[i]       <= incoming_bank;
        verdict_tail_known_q[i] <= incoming_known;
      end else if (fragment_start && (i + 1 < VERDICT_DEPTH)) begin
        verdict_context_q[i]    <= verdict_context_q[(i + 1 < VERDICT_DEPTH) ? i + 1 : i];
        verdict_tail_q[i]       <= verdict_tail_q[(i + 1 < VERDICT_DEPTH) ? i + 1 : i];
        verdict_tail_known_q[i] <= verdict_tail_known_q[(i + 1 < VERDICT_DEPTH) ? i + 1 : i];
        if (commit && (verdict_context_q[(i + 1 < VERDICT_DEPTH) ? i + 1 : i] == pending_context_q)) begin
          verdict_tail_q[i]       <= pending_bank_q;
          verdict_tail_known_q[i] <= 1'b1;
        end
      end else if (commit && (verdict_context_q[i] == pending_context_q)) begin
        verdict_tail_q[i]       <= pending_bank_q;
        verdict_tail_known_q[i] <= 1'b1;
      end
    end
    if (fragment_start)
      frag_context_q <= verdict_context_q[0];
  end

  assert property (@(posedge clk) disable iff (!rst_n) fragment_start |-> (verdict_count_q != '0));
  assert property (@(posedge clk) disable iff (!rst_n) verdict_accept |-> (verdict_base != VERDICT_COUNT_W'(VERDICT_DEPTH)));

  // Pair each key check, two cycles after its verdict, with the accepted fragments in order
  logic [1:0] accept_delay_q;
  logic       status_push;
  logic       status_collision;
  logic       status_pop;
  logic       status_head;
  logic       status_empty;
  logic       status_full;

  always_ff @(posedge clk) begin
    if (!rst_n)
      accept_delay_q <= '0;
    else
      accept_delay_q <= {accept_delay_q[0], verdict_accept};
  end

  assign status_push      = accept_delay_q[1];
  assign status_collision = key_check_valid && key_check_mismatch;

  assert property (@(posedge clk) disable iff (!rst_n) key_check_valid |-> accept_delay_q[1]);

  rfe_alloc_fifo #(
    .WIDTH (1),
    .DEPTH (VERDICT_DEPTH)
  ) u_status (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (status_push && !(status_pop && status_empty)),
    .push_data (status_collision),
    .pop       (status_pop && !status_empty),
    .head      (status_head),
    .empty     (status_empty),
    .full      (status_full)
  );

  assert property (@(posedge clk) disable iff (!rst_n) !(status_push && status_full && !status_pop));

  // Hold the ended fragment until it is known whether it joins
  logic              pending_end_known;
  logic              pending_length_error;
  logic              pending_status_known;
  logic              pending_collision;
  logic              pending_resolve;
  logic              pending_joins;

  assign pending_end_known    = pending_end_q || end_valid;
  assign pending_length_error = pending_end_q ? pending_length_error_q : end_length_error;
  assign pending_status_known = !status_empty || status_push;
  assign pending_collision    = status_empty ? status_collision : status_head;
  assign pending_resolve      = pending_valid_q && pending_end_known && pending_status_known;
  assign pending_joins        = pending_pages_q && !pending_length_error && !pending_collision;
  assign status_pop           = pending_resolve;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_valid_q <= 1'b0;
    else
      pending_valid_q <= finish_now || (pending_valid_q && !pending_resolve);
  end

  always_ff @(posedge clk) begin
    if (finish_now) begin
      pending_pages_q        <= has_pages_now;
      pending_context_q      <= finish_context;
      pending_bank_q         <= finish_bank;
      pending_end_q          <= end_valid;
      pending_length_error_q <= end_length_error;
    end else if (end_valid && !pending_end_q) begin
      pending_end_q          <= 1'b1;
      pending_length_error_q <= end_length_error;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) finish_now |-> (!pending_valid_q || pending_resolve));

  // Record the tail bank of a joining fragment
  assign commit = pending_resolve && pending_joins;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tail_known_q <= '0;
    else if (commit)
      tail_known_q[pending_context_q] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (commit)
      tail_bank_q[pending_context_q] <= pending_bank_q;
  end

  // Read the table for the verdict of the next cycle
  always_ff @(posedge clk) begin
    if (commit && (pending_context_q == verdict_ahead_context)) begin
      ahead_bank_q  <= pending_bank_q;
      ahead_known_q <= 1'b1;
    end else begin
      ahead_bank_q  <= tail_bank_q[verdict_ahead_context];
      ahead_known_q <= tail_known_q[verdict_ahead_context];
    end
  end

  assign incoming_known = ahead_known_q || (commit && (pending_context_q == verdict.context_index));
  assign incoming_bank  = (commit && (pending_context_q == verdict.context_index)) ? pending_bank_q : ahead_bank_q;

  // Find the tail bank of the next fragment to start
  logic                 next_known;
  logic [CTX_W-1:0]     next_context;
  logic                 pending_same;
  logic [NUM_BANKS-1:0] table_mask;
  logic [NUM_BANKS-1:0] pending_mask;
  logic [NUM_BANKS-1:0] tail_mask;

  logic                 next_tail_known;
  logic [BANK_W-1:0]    next_tail;

  always_comb begin
    if (verdict_base != '0) begin
      next_known      = 1'b1;
      next_context    = fragment_start ? verdict_context_q[1] : verdict_context_q[0];
      next_tail_known = fragment_start ? verdict_tail_known_q[1] : verdict_tail_known_q[0];
      next_tail       = fragment_start ? verdict_tail_q[1] : verdict_tail_q[0];
    end else begin
      next_known      = verdict_accept;
      next_context    = verdict.context_index;
      next_tail_known = ahead_known_q;
      next_tail       = ahead_bank_q;
    end
    table_mask = '0;
    if (next_tail_known)
      table_mask[next_tail] = 1'b1;
    pending_mask = '0;
    pending_mask[pending_bank_q] = 1'b1;
    pending_same = pending_valid_q && pending_pages_q && (pending_context_q == next_context);
    if (!next_known)
      tail_mask = '0;
    else if (!pending_same)
      tail_mask = table_mask;
    else if (!pending_end_known || !pending_status_known)
      tail_mask = table_mask | pending_mask;
    else if (pending_joins)
      tail_mask = pending_mask;
    else
      tail_mask = table_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tail_mask_q <= '0;
    else
      tail_mask_q <= tail_mask;
  end

  // Update the free lists
  logic [NUM_BANKS-1:0]      take_bank;
  logic [SLOTS_PER_BANK-1:0] take_slot;

  always_comb begin
    take_bank = take ? chosen_onehot : '0;
    take_slot = '0;
    take_slot[chosen_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q      <= '0;
      free_count_q <= {NUM_BANKS{6'(SLOTS_PER_BANK)}};
      free_total_q <= 10'(NUM_PAGES);
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int s = 0; s < SLOTS_PER_BANK; s++) begin
          if (take_bank[b] && take_slot[s])
            taken_q[b][s] <= 1'b1;
          else if (free_bank[b] && free_slot[b % 2][s])
            taken_q[b][s] <= 1'b0;
        end
        free_count_q[b] <= free_count_q[b] + 6'(free_bank[b]) - 6'(take_bank[b]);
      end
      free_total_q <= free_total_q + 10'(free_valid[0]) + 10'(free_valid[1]) - 10'(take);
    end
  end

  assign free_mask  = ~taken_q;
  assign free_pages = free_total_q;

  // Reservation accounting
  logic [9:0] consumed;
  logic [9:0] available_sum;

  always_comb begin
    if (!pay_valid)
      consumed = '0;
    else if (pay_last)
      consumed = {3'd0, reserved_now};
    else
      consumed = 10'(reserved_take);
  end

  assign available_sum = free_total_q - outstanding_q - {3'd0, reserve_new};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q   <= '0;
      pages_available <= '0;
    end else begin
      outstanding_q   <= outstanding_q + {3'd0, reserve_new} - consumed;
      pages_available <= (free_total_q >= outstanding_q + {3'd0, reserve_new}) ? available_sum : '0;
    end
  end

  // Link memory
  logic [1:0]       link_enable;
  logic [1:0]       link_write;
  logic [1:0][7:0]  link_address;
  logic [1:0][31:0] link_write_data;
  logic [1:0][31:0] link_read_word;
  logic [1:0]                  release_link_valid;
  logic                        release_link_urgent;
  logic [1:0]                  release_link_ready;
  logic [1:0][PAGE_W-1:0]      release_link_page;
  logic [1:0]                  release_link_skip;
  logic [1:0][WALK_TAG_W-1:0]  release_link_tag;
  logic [1:0]                  release_data_valid;
  logic [1:0][WALK_TAG_W-1:0]  release_data_tag;
  logic [1:0][PAGE_W-1:0]      release_data_next;
  logic [1:0]                  release_data_last;

  rfe_alloc_link #(
    .TAG_W (WALK_TAG_W)
  ) u_link (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .writer_valid       (writer_link_valid_q),
    .writer_page        (writer_link_page_q),
    .writer_entry       (writer_link_entry_q),
    .context_valid      (link_write_valid),
    .context_page       (link_write_page),
    .context_entry      (link_write_entry),
    .context_count      (link_context_count),
    .gather_valid       (link_read_valid),
    .gather_ready       (link_read_ready),
    .gather_page        (link_read_page),
    .gather_data_valid  (link_read_data_valid),
    .gather_data        (link_read_data),
    .release_valid      (release_link_valid),
    .release_urgent     (release_link_urgent),
    .release_ready      (release_link_ready),
    .release_page       (release_link_page),
    .release_skip       (release_link_skip),
    .release_tag        (release_link_tag),
    .release_data_valid (release_data_valid),
    .release_data_tag   (release_data_tag),
    .release_data_next  (release_data_next),
    .release_data_last  (release_data_last),
    .ram_enable         (link_enable),
    .ram_write          (link_write),
    .ram_address        (link_address),
    .ram_write_data     (link_write_data),
    .ram_read_data      (link_read_word)
  );

  rfe_sram_256x32 u_link_ram_0 (
    .clk        (clk),
    .enable     (link_enable[0]),
    .write      (link_write[0]),
    .address    (link_address[0]),
    .write_data (link_write_data[0]),
    .read_data  (link_read_word[0])
  );

  rfe_sram_256x32 u_link_ram_1 (
    .clk        (clk),
    .enable     (link_enable[1]),
    .write      (link_write[1]),
    .address    (link_address[1]),
    .write_data (link_write_data[1]),
    .read_data  (link_read_word[1])
  );

  // Release engine
  rfe_alloc_release #(
    .WALK_DEPTH (WALK_DEPTH),
    .TAG_W      (WALK_TAG_W)
  ) u_release (
    .clk             (clk),
    .rst_n           (rst_n),
    .drop_valid      (drop_release_valid),
    .drop_ready      (drop_release_ready),
    .drop_head       (drop_release_head),
    .drop_tail       (drop_release_tail),
    .gather_valid    (gather_release_valid),
    .gather_ready    (gather_release_ready),
    .gather_head     (gather_release_head),
    .link_valid      (release_link_valid),
    .link_urgent     (release_link_urgent),
    .link_ready      (release_link_ready),
    .link_page       (release_link_page),
    .link_skip       (release_link_skip),
    .link_tag        (release_link_tag),
    .link_data_valid (release_data_valid),
    .link_data_tag   (release_data_tag),
    .link_data_next  (release_data_next),
    .link_data_last  (release_data_last),
    .free_valid      (free_valid),
    .free_bank       (free_bank),
    .free_slot       (free_slot)
  );

  // Record memory
  logic        record_enable;
  logic        record_write;
  logic [10:0] record_address;
  logic [38:0] record_write_word;
  logic [38:0] record_read_word;

  rfe_alloc_record u_record (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_valid     (record_write_valid),
    .write_address   (record_write_address),
    .write_data      (record_write_data),
    .read_valid      (record_read_valid),
    .read_ready      (record_read_ready),
    .read_address    (record_read_address),
    .read_data_valid (record_read_data_valid),
    .read_data       (record_read_data),
    .hint_valid      (record_hint_valid),
    .hint_context    (record_hint_context),
    .hint_pending    (record_hint_pending),
    .hint_pending_context (record_hint_pending_context),
    .hint_data_valid (record_hint_data_valid),
    .hint_data_address (record_hint_data_address),
    .ram_enable      (record_enable),
    .ram_write       (record_write),
    .ram_address     (record_address),
    .ram_write_data  (record_write_word),
    .ram_read_data   (record_read_word)
  );

  rfe_sram_2048x39 u_record_ram (
    .clk        (clk),
    .enable     (record_enable),
    .write      (record_write),
    .address    (record_address),
    .write_data (record_write_word),
    .read_data  (record_read_word)
  );

endmodule
