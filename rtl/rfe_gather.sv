// Gather and re-fragmenter

module rfe_gather
  import rfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       job_valid,
  output logic                       job_ready,
  input  job_t                       job,
  output logic                       header_request,
  output logic [CTX_W-1:0]           header_request_context,
  input  logic                       header_valid,
  input  logic [HDR_W-1:0]           header,
  output logic                       finish_valid,
  output logic [CTX_W-1:0]           finish_context,

  output logic [NUM_BANKS-1:0]       gather_banks,
  output logic                       record_read_valid,
  input  logic                       record_read_ready,
  output logic [10:0]                record_read_address,
  input  logic                       record_read_data_valid,
  input  record_t                    record_read_data,
  input  logic                       record_hint_pending,
  input  logic [CTX_W-1:0]           record_hint_pending_context,
  input  logic                       record_hint_data_valid,
  input  logic [10:0]                record_hint_data_address,
  output logic                       link_read_valid,
  input  logic                       link_read_ready,
  output logic [PAGE_W-1:0]          link_read_page,
  input  logic                       link_read_data_valid,
  input  link_entry_t                link_read_data,
  input  logic                       record_write_valid,
  input  logic [10:0]                record_write_address,
  input  record_t                    record_write_data,

  output logic [1:0]                 page_read_valid,
  input  logic [1:0]                 page_read_ready,
  output logic [1:0][BANK_W-1:0]     page_read_bank,
  output logic [1:0][ROW_ADDR_W-1:0] page_read_row,
  output logic [1:0][3:0]            page_read_tag,
  input  logic [1:0]                 page_data_valid,
  input  logic [1:0][BEAT_W-1:0]     page_data,
  input  logic [1:0][3:0]            page_data_tag,

  output logic                       release_valid,
  input  logic                       release_ready,
  output logic [PAGE_W-1:0]          release_head,

  output logic [BEAT_W-1:0]          tx_axis_tdata,
  output logic [31:0]                tx_axis_tkeep,
  output logic [15:0]                tx_axis_tuser,
  output logic                       tx_axis_tlast,
  output logic                       tx_axis_tvalid,
  input  logic                       tx_axis_tready,

  input  logic [10:0]                mtu,
  output rfe_events_t                events
);


  // Walker and planner hooks
  logic              first_fill_valid;
  logic [8:0]        first_fill;
  logic              first_record_valid;
  logic [13:0]       first_record_length;

  // Planner
  logic              planner_start;
  logic              planner_idle;
  logic              planner_accept;
  logic              planner_hold;
  logic              verify_wait;
  logic              verify_pass;
  logic              verify_fail;
  logic              segment_valid;
  logic              segment_ready;
  logic [PAGE_W-1:0] segment_page;
  logic [13:0]       segment_skip;
  logic [13:0]       segment_length;
  logic              segment_last;
  logic              segment_verify;

  // Walker
  logic                   prefetch;
  logic                   walker_idle;
  logic [1:0]             desc_count;
  logic [1:0][PAGE_W-1:0] desc_page;
  logic [1:0][4:0]        desc_start;
  logic [1:0][8:0]        desc_end;
  logic [1:0]             desc_last;
  logic [1:0]             desc_verify;
  logic [1:0]             desc_first;
  logic [1:0]             desc_pop;

  // Rows of a job taken from the planner's record list, offered in the walker's place
  logic                   fast_start;
  logic                   fast_active;
  logic [1:0]             fast_count;
  logic [1:0][PAGE_W-1:0] fast_page;
  logic [1:0][8:0]        fast_end;
  logic [1:0]             fast_last;
  logic [1:0]             issue_count;
  logic [1:0][PAGE_W-1:0] issue_page;
  logic [1:0][4:0]        issue_start;
  logic [1:0][8:0]        issue_end;
  logic [1:0]             issue_last;
  logic [1:0]             issue_verify;
  logic [1:0]             issue_first;
  logic [1:0]             issue_pop;

  // Issuer
  logic                   spec_start;
  logic [3:0]             spec_rows;
  logic                   issuer_idle;
  logic [NUM_BANKS-1:0]   read_banks;
  logic [1:0][1:0]        row_lo;
  logic [1:0][2:0]        row_lanes;
  logic [1:0]             row_last;
  logic [1:0]             row_verify;
  logic [1:0]             row_spec;
  logic [1:0][2:0]        row_spec_index;
  logic [1:0]             row_discard;
  logic [1:0]             beats_freed;
  logic [1:0]             row_arrive;

  // Packer
  logic                   beat_valid;
  logic [BEAT_W-1:0]      beat_data;
  logic                   beat_verify;
  logic                   beat_last;
  logic [1:0]             row_done;
  logic [1:0]             row_done_verify;

  // Speculative first page
  logic                   spec_go;
  logic                   spec_fill_have;
  logic                   spec_length_have;
  logic [8:0]             spec_fill;
  logic [13:0]            spec_length;
  logic [13:0]            spec_total;
  logic [13:0]            spec_limit;
  logic [5:0]             spec_lanes;
  logic                   spec_last;
  logic                   spec_known;

  // Egress
  logic [1:0]             pop;
  logic [2:0]             window_count;
  logic                   window_direct;
  logic [BEAT_W-1:0]      window_0;
  logic [BEAT_W-1:0]      window_1;
  logic                   sent_frame;
  logic                   sent_datagram;

  // Datagram slots, filled in job order; each holds what the framer needs from its header request
  // until the datagram's last beat
  localparam int SLOTS     = 4;
  localparam int SLOT_BITS = 2;

  logic [SLOTS-1:0]             slot_valid;
  logic [SLOTS-1:0]             slot_send;
  logic [SLOTS-1:0]             slot_drop;
  logic [SLOTS-1:0][13:0]       slot_total;
  logic [SLOTS-1:0]             slot_whole;
  logic [SLOTS-1:0][10:0]       slot_room;
  logic [SLOTS-1:0][5:0]        slot_header_whole;
  logic [SLOTS-1:0][5:0]        slot_header_cut;
  logic [SLOTS-1:0]             slot_v6;
  logic [SLOTS-1:0]             slot_use_counter;
  logic [SLOTS-1:0][7:0]        slot_tuser;
  logic [SLOTS-1:0]             slot_header_ready;
  logic [SLOTS-1:0][479:0]      slot_header;
  logic [SLOTS-1:0][1:0][15:0]  slot_checksum_base;
  logic [SLOTS-1:0][15:0]       slot_address_sum;
  logic [SLOTS-1:0]             slot_copy_ready;
  logic [SLOTS-1:0][5:0]        slot_copy_bytes;
  logic [SLOTS-1:0][479:0]      slot_copy_header;
  logic [SLOTS-1:0][1:0][15:0]  slot_copy_checksum_base;
  logic [SLOTS-1:0]             slot_release;
  logic [SLOT_BITS-1:0]         slot_next;
  logic [2:0]                   expect_count;
  logic                         header_taken;

  // Jobs taken and read, in job order, a ring of eight. An entry stays until its rows are back and
  // it has a slot, so the read side runs ahead of the slots by up to the ring's depth
  localparam int JOBS     = 8;
  localparam int JOB_BITS = 3;

  logic [JOBS-1:0][CTX_W-1:0]  reading_context;
  logic [JOBS-1:0][PAGE_W-1:0] reading_head;
  logic [JOBS-1:0][13:0]       waiting_total;
  logic [JOBS-1:0]             waiting_whole;
  logic [JOBS-1:0][10:0]       waiting_room;
  logic [JOBS-1:0][5:0]        waiting_header_whole;
  logic [JOBS-1:0][5:0]        waiting_header_cut;
  logic [JOBS-1:0]             waiting_v6;
  logic [JOBS-1:0]             waiting_use_counter;
  logic [JOBS-1:0][7:0]        waiting_tuser;
  logic [JOB_BITS-1:0]         reading_read;
  logic [JOB_BITS-1:0]         reading_write;
  logic [JOB_BITS:0]           reading_count;
  logic [JOB_BITS-1:0]         waiting_read;
  logic [JOB_BITS:0]           waiting_count;
  logic [CTX_W-1:0]            waiting_head;

  // Release queue
  logic [JOBS-1:0][CTX_W-1:0]  release_context;
  logic [JOBS-1:0][PAGE_W-1:0] release_page;
  logic [JOBS-1:0]             release_dropped;
  logic [JOB_BITS-1:0]         release_write;
  logic [JOB_BITS-1:0]         release_read;
  logic [JOB_BITS:0]           release_count;
  logic [JOB_BITS:0]           outstanding;
  logic [JOB_BITS:0]           headers_held;

  // Verify
  logic                   verify_start;
  logic [SLOT_BITS-1:0]   verify_slot;
  logic                   verdict_valid;
  logic                   verdict_pass;

  // Outer header sizes and cut decision
  logic [5:0]  header_whole;
  logic [5:0]  header_cut;
  logic [14:0] whole_bytes;
  logic        whole;
  logic [10:0] payload_room;
  logic        drop_df;
  logic        drop_mtu;
  logic        drop;
  logic        job_start;
  logic        single;
  logic        take_job;
  logic        read_side_idle;

  // Keep a copy of the MTU beside the cut logic; a write reaches it one cycle later
  logic [10:0] mtu_q;

  always_ff @(posedge clk) begin
    mtu_q <= mtu;
  end

  assign header_whole     = job.is_v6 ? 6'd40 : job.header_bytes;
  assign header_cut       = job.is_v6 ? 6'd48 : job.header_bytes;
  assign whole_bytes      = {1'b0, job.total_length} + {9'd0, header_whole};
  assign whole            = (whole_bytes <= {4'd0, mtu_q});
  assign payload_room     = mtu_q - {5'd0, header_cut};
  assign drop_df          = !job.is_v6 && job.dont_fragment && !whole;
  assign drop_mtu         = !whole && !drop_df && (mtu_q < {5'd0, header_cut} + 11'd8);
  assign drop             = drop_df || drop_mtu;

  // Take the offered job when the read side and a release entry are free, and start reading it at
  // once. A job to verify also needs a slot at once, because the slot's header gives the verdict.
  logic single_valid;
  logic read_ready;
  logic slot_free;
  logic read_start;
  logic slot_direct;
  logic slot_waiting;
  logic header_request_direct;

  assign read_ready = ((single || job.overlap) ? planner_idle : planner_accept) && !single_valid &&
                      (outstanding < 4'(JOBS)) && !verify_wait && !planner_hold;
  assign slot_free  = (!slot_valid[slot_next] || slot_release[slot_next]) && (expect_count < 3'd3);
  assign job_ready  = read_ready && (!job.overlap || ((waiting_count == '0) && slot_free));
  assign take_job   = job_valid && job_ready;
  assign read_start = take_job && !drop;

  // Give the free slot to the oldest job without one; a slot is free in the cycle of its release.
  // A job taken with no job waiting gets it in the same cycle, so an idle egress loses no cycle.
  // A dropped job taken that way still reads its header, which the header slots skip.
  assign slot_waiting          = (waiting_count != '0) && slot_free;
  assign header_request_direct = take_job && (waiting_count == '0) && slot_free;
  assign slot_direct           = header_request_direct && !drop;
  assign job_start             = slot_waiting || slot_direct;
  assign header_request        = slot_waiting || header_request_direct;
  assign header_request_context = slot_waiting ? waiting_head : job.context_index;

  // A datagram of one record without overlap is one segment, known from the job alone
  assign single         = (job.record_count == 4'd1) && !job.overlap;
  assign read_side_idle = (reading_count == '0) && walker_idle && issuer_idle;
  assign planner_start  = read_start && !single;
  assign spec_start     = read_start && !job.overlap && read_side_idle && !fast_start;
  assign prefetch       = spec_start;
  assign spec_rows      = (job.total_length > 14'd224) ? 4'd8 : 4'((job.total_length + 14'd31) >> 5);
  assign verify_start   = read_start && job.overlap;

  // Segment of a single-record job, handed to the walker in the planner's place
  logic              planner_segment_valid;
  logic              planner_segment_ready;
  logic [PAGE_W-1:0] planner_segment_page;
  logic [13:0]       planner_segment_skip;
  logic [13:0]       planner_segment_length;
  logic              planner_segment_last;
  logic              planner_segment_verify;
  logic [PAGE_W-1:0] single_page;
  logic [13:0]       single_length;
  logic              single_one_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_valid <= 1'b0;
    end else if (read_start && single) begin
      single_valid <= 1'b1;
    end else if (segment_ready) begin
      single_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start && single) begin
      single_page     <= job.first_page;
      single_length   <= job.total_length;
      single_one_page <= job.one_page;
    end
  end

  assign segment_valid         = single_valid || planner_segment_valid;
  assign segment_page          = single_valid ? single_page : planner_segment_page;
  assign segment_skip          = single_valid ? 14'd0 : planner_segment_skip;
  assign segment_length        = single_valid ? single_length : planner_segment_length;
  assign segment_last          = single_valid || planner_segment_last;
  assign segment_verify        = !single_valid && planner_segment_verify;
  assign planner_segment_ready = segment_ready && !single_valid;

  rfe_gather_planner u_planner (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .start                  (planner_start),
    .start_context          (job.context_index),
    .start_count            (job.record_count),
    .start_first_slot       (job.first_slot),
    .start_total            (job.total_length),
    .start_overlap          (job.overlap),
    .idle                   (planner_idle),
    .accept                 (planner_accept),
    .hold                   (planner_hold),
    .verify_wait            (verify_wait),
    .verify_pass            (verify_pass),
    .verify_fail            (verify_fail),
    .record_read_valid      (record_read_valid),
    .record_read_ready      (record_read_ready),
    .record_read_address    (record_read_address),
    .record_read_data_valid (record_read_data_valid),
    .record_read_data       (record_read_data),
    .first_record_valid     (first_record_valid),
    .first_record_length    (first_record_length),
    .segment_valid          (planner_segment_valid),
    .segment_ready          (planner_segment_ready),
    .segment_page           (planner_segment_page),
    .segment_skip           (planner_segment_skip),
    .segment_length         (planner_segment_length),
    .segment_last           (planner_segment_last),
    .segment_verify         (planner_segment_verify),
    .hint_pending           (record_hint_pending),
    .hint_pending_context   (record_hint_pending_context),
    .hint_data_valid        (record_hint_data_valid),
    .hint_data_address      (record_hint_data_address),
    .hint_data              (record_read_data),
    .snoop_valid            (record_write_valid),
    .snoop_address          (record_write_address),
    .snoop_data             (record_write_data),
    .fast_allowed           (read_side_idle),
    .fast_start             (fast_start),
    .fast_active            (fast_active),
    .fast_count             (fast_count),
    .fast_page              (fast_page),
    .fast_end               (fast_end),
    .fast_last              (fast_last),
    .fast_pop               (issue_pop)
  );

  rfe_gather_walker u_walker (
    .clk                  (clk),
    .rst_n                (rst_n),
    .segment_valid        (segment_valid),
    .segment_ready        (segment_ready),
    .segment_page         (segment_page),
    .segment_skip         (segment_skip),
    .segment_length       (segment_length),
    .segment_last         (segment_last),
    .segment_verify       (segment_verify),
    .segment_one_page     (single_valid && single_one_page),
    .prefetch             (prefetch),
    .prefetch_page        (job.first_page),
    .first_fill_valid     (first_fill_valid),
    .first_fill           (first_fill),
    .link_read_valid      (link_read_valid),
    .link_read_ready      (link_read_ready),
    .link_read_page       (link_read_page),
    .link_read_data_valid (link_read_data_valid),
    .link_read_data       (link_read_data),
    .desc_count           (desc_count),
    .desc_page            (desc_page),
    .desc_start           (desc_start),
    .desc_end             (desc_end),
    .desc_last            (desc_last),
    .desc_verify          (desc_verify),
    .desc_first           (desc_first),
    .desc_pop             (desc_pop),
    .idle                 (walker_idle)
  );

  // Offer the list's rows first, while a later job's descriptors wait in the walker
  assign issue_count  = fast_active ? fast_count : desc_count;
  assign issue_page   = fast_active ? fast_page : desc_page;
  assign issue_start  = fast_active ? '0 : desc_start;
  assign issue_end    = fast_active ? fast_end : desc_end;
  assign issue_last   = fast_active ? fast_last : desc_last;
  assign issue_verify = fast_active ? 2'b00 : desc_verify;
  assign issue_first  = fast_active ? 2'b00 : desc_first;
  assign desc_pop     = fast_active ? 2'b00 : issue_pop;

  rfe_gather_issuer u_issuer (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_count      (issue_count),
    .desc_page       (issue_page),
    .desc_start      (issue_start),
    .desc_end        (issue_end),
    .desc_last       (issue_last),
    .desc_verify     (issue_verify),
    .desc_first      (issue_first),
    .desc_pop        (issue_pop),
    .spec_start      (spec_start),
    .spec_page       (job.first_page),
    .spec_rows       (spec_rows),
    .spec_go         (spec_go),
    .page_read_valid (page_read_valid),
    .page_read_ready (page_read_ready),
    .page_read_bank  (page_read_bank),
    .page_read_row   (page_read_row),
    .page_read_tag   (page_read_tag),
    .page_data_valid (page_data_valid),
    .page_data_tag   (page_data_tag),
    .row_valid       (row_arrive),
    .row_lo          (row_lo),
    .row_lanes       (row_lanes),
    .row_last        (row_last),
    .row_verify      (row_verify),
    .row_spec        (row_spec),
    .row_spec_index  (row_spec_index),
    .row_discard     (row_discard),
    .beats_freed     (beats_freed),
    .idle            (issuer_idle),
    .read_banks      (read_banks)
  );

  // Speculative rows wait until the first record and link reads are taken, so that their
  // answers arrive before the rows do
  logic spec_record_sent;
  logic spec_link_sent;

  assign spec_go = (spec_record_sent || (record_read_valid && record_read_ready)) &&
                   (spec_link_sent || (link_read_valid && link_read_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_record_sent <= 1'b0;
      spec_link_sent   <= 1'b0;
    end else if (spec_start) begin
      spec_record_sent <= single;
      spec_link_sent   <= 1'b0;
    end else begin
      if (record_read_valid && record_read_ready) begin
        spec_record_sent <= 1'b1;
      end
      if (link_read_valid && link_read_ready) begin
        spec_link_sent <= 1'b1;
      end
    end
  end

  // Resolve the speculative first page from the first link and record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_fill_have   <= 1'b0;
      spec_length_have <= 1'b0;
    end else if (spec_start) begin
      spec_fill_have   <= 1'b0;
      spec_length_have <= single;
      spec_length      <= job.total_length;
      spec_total       <= job.total_length;
    end else begin
      if (first_fill_valid) begin
        spec_fill_have <= 1'b1;
        spec_fill      <= first_fill;
      end
      // Take the first record's length once a job: a later record belongs
      // to the job that the planner starts next
      if (first_record_valid && !spec_length_have) begin
        spec_length_have <= 1'b1;
        spec_length      <= first_record_length;
      end
    end
  end

  assign spec_limit = ({5'd0, spec_fill} < spec_length) ? {5'd0, spec_fill} : spec_length;

  // Register the limit, the packer's lane count starts from it
  always_ff @(posedge clk) begin
    if (!rst_n || spec_start) begin
      spec_known <= 1'b0;
    end else begin
      spec_known <= spec_fill_have && spec_length_have;
    end
    spec_lanes <= (spec_limit > 14'd256) ? 6'd32 : 6'((spec_limit + 14'd7) >> 3);
    spec_last  <= (spec_limit == spec_total);
  end

  rfe_gather_packer u_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .row_arrive      (row_arrive),
    .page_data       (page_data),
    .row_lo          (row_lo),
    .row_lanes       (row_lanes),
    .row_last        (row_last),
    .row_verify      (row_verify),
    .row_spec        (row_spec),
    .row_spec_index  (row_spec_index),
    .row_discard     (row_discard),
    .spec_lanes      (spec_lanes),
    .spec_last       (spec_last),
    .spec_known      (spec_known),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_verify     (beat_verify),
    .beat_last       (beat_last),
    .row_done        (row_done),
    .row_done_verify (row_done_verify)
  );

  rfe_gather_egress_buffer u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid && !beat_verify),
    .beat_data    (beat_data),
    .pop          (pop),
    .window_count (window_count),
    .window_direct (window_direct),
    .window_0     (window_0),
    .window_1     (window_1)
  );

  assign beats_freed = pop + {1'b0, beat_valid && beat_verify};

  rfe_gather_verify u_verify (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (verify_start),
    .total_length  (job.total_length),
    .beat_valid    (beat_valid && beat_verify),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .address_ready (slot_header_ready[verify_slot]),
    .address_sum   (slot_address_sum[verify_slot]),
    .verdict_valid (verdict_valid),
    .verdict_pass  (verdict_pass)
  );

  assign verify_pass = verdict_valid && verdict_pass;
  assign verify_fail = verdict_valid && !verdict_pass;

  rfe_gather_header #(
    .SLOTS (SLOTS)
  ) u_header (
    .clk                (clk),
    .rst_n              (rst_n),
    .expect_valid       (header_request),
    .expect_skip        (header_request_direct && drop),
    .expect_slot        (slot_next),
    .expect_v6          (slot_waiting ? waiting_v6[waiting_read] : job.is_v6),
    .expect_count       (expect_count),
    .header_taken       (header_taken),
    .header_valid       (header_valid),
    .header             (header),
    .slot_clear         (slot_release),
    .slot_ready         (slot_header_ready),
    .slot_header        (slot_header),
    .slot_checksum_base (slot_checksum_base),
    .slot_address_sum   (slot_address_sum),
    .slot_copy_ready         (slot_copy_ready),
    .slot_copy_bytes         (slot_copy_bytes),
    .slot_copy_header        (slot_copy_header),
    .slot_copy_checksum_base (slot_copy_checksum_base)
  );

  // Slots in job order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_send  <= '0;
      slot_drop  <= '0;
      slot_next  <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_release[s]) begin
          slot_valid[s] <= 1'b0;
          slot_send[s]  <= 1'b0;
          slot_drop[s]  <= 1'b0;
        end
      end
      if (job_start) begin
        slot_valid[slot_next] <= 1'b1;
        slot_send[slot_next]  <= slot_waiting || !job.overlap;
        slot_drop[slot_next]  <= 1'b0;
        slot_next             <= slot_next + 1'b1;
      end
      if (verify_pass) begin
        slot_send[verify_slot] <= 1'b1;
      end
      if (verify_fail) begin
        slot_drop[verify_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_waiting) begin
      slot_total[slot_next]        <= waiting_total[waiting_read];
      slot_whole[slot_next]        <= waiting_whole[waiting_read];
      slot_room[slot_next]         <= waiting_room[waiting_read];
      slot_header_whole[slot_next] <= waiting_header_whole[waiting_read];
      slot_header_cut[slot_next]   <= waiting_header_cut[waiting_read];
      slot_v6[slot_next]           <= waiting_v6[waiting_read];
      slot_use_counter[slot_next]  <= waiting_use_counter[waiting_read];
      slot_tuser[slot_next]        <= waiting_tuser[waiting_read];
    end else if (slot_direct) begin
      slot_total[slot_next]        <= job.total_length;
      slot_whole[slot_next]        <= whole;
      slot_room[slot_next]         <= payload_room;
      slot_header_whole[slot_next] <= header_whole;
      slot_header_cut[slot_next]   <= header_cut;
      slot_v6[slot_next]           <= job.is_v6;
      slot_use_counter[slot_next]  <= job.is_v6 && !job.is_fragment && !whole;
      slot_tuser[slot_next]        <= job.tuser_meta;
    end
    if (verify_start) begin
      verify_slot <= slot_next;
    end
  end

  // Jobs being read, released when their last row is back
  logic [1:0] done_send;
  logic [1:0] reading_pops;
  logic [1:0] release_push;
  logic [2:0] push_count;

  assign done_send     = row_done & ~row_done_verify;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_count <= '0;
      reading_read  <= '0;
      reading_write <= '0;
      waiting_count <= '0;
      waiting_read  <= '0;
    end else begin
      reading_count <= reading_count + (JOB_BITS+1)'(read_start) - (JOB_BITS+1)'(reading_pops);
      reading_read  <= reading_read + JOB_BITS'(reading_pops);
      reading_write <= reading_write + JOB_BITS'(read_start);
      waiting_count <= waiting_count + (JOB_BITS+1)'(read_start && !slot_direct)
                     - (JOB_BITS+1)'(slot_waiting);
      waiting_read  <= waiting_read + JOB_BITS'(job_start);
    end
  end

  assign reading_pops = {1'b0, done_send[0]} + {1'b0, done_send[1]} + {1'b0, verify_fail};

  // Keep the context of the oldest job without a slot in its own register, so that the header
  // request toward the context manager starts from a flop rather than the ring's select
  always_ff @(posedge clk) begin
    if (slot_waiting && (waiting_count > (JOB_BITS+1)'(1))) begin
      waiting_head <= reading_context[waiting_read + JOB_BITS'(1)];
    end else if (slot_waiting || (waiting_count == '0)) begin
      waiting_head <= job.context_index;
    end
  end

  // Keep each job's cut decisions, made with the MTU of its start, until it gets a slot
  always_ff @(posedge clk) begin
    if (read_start) begin
      reading_context[reading_write]      <= job.context_index;
      reading_head[reading_write]         <= job.head_page;
      waiting_total[reading_write]        <= job.total_length;
      waiting_whole[reading_write]        <= whole;
      waiting_room[reading_write]         <= payload_room;
      waiting_header_whole[reading_write] <= header_whole;
      waiting_header_cut[reading_write]   <= header_cut;
      waiting_v6[reading_write]           <= job.is_v6;
      waiting_use_counter[reading_write]  <= job.is_v6 && !job.is_fragment && !whole;
      waiting_tuser[reading_write]        <= job.tuser_meta;
    end
  end

  // Oldest two jobs being read
  logic [CTX_W-1:0]  oldest_context;
  logic [PAGE_W-1:0] oldest_head;
  logic [CTX_W-1:0]  second_context;
  logic [PAGE_W-1:0] second_head;

  assign oldest_context = reading_context[reading_read];
  assign oldest_head    = reading_head[reading_read];
  assign second_context = reading_context[reading_read + JOB_BITS'(1)];
  assign second_head    = reading_head[reading_read + JOB_BITS'(1)];

  // Release queue takes up to three entries a cycle
  logic [3:0][CTX_W-1:0]  push_context;
  logic [3:0][PAGE_W-1:0] push_page;
  logic [3:0]             push_dropped;

  always_comb begin
    push_count   = '0;
    push_context = '0;
    push_page    = '0;
    push_dropped = '0;
    if (done_send[0] || verify_fail) begin
      push_context[push_count] = oldest_context;
      push_page[push_count]    = oldest_head;
      push_count               = push_count + 3'd1;
    end
    if (done_send[1]) begin
      push_context[push_count] = done_send[0] ? second_context : oldest_context;
      push_page[push_count]    = done_send[0] ? second_head : oldest_head;
      push_count               = push_count + 3'd1;
    end
    if (take_job && drop) begin
      push_context[push_count] = job.context_index;
      push_page[push_count]    = job.head_page;
      push_dropped[push_count[1:0]] = 1'b1;
      push_count               = push_count + 3'd1;
    end
  end

  assign release_push = {done_send[1], done_send[0] || verify_fail};

  // Release a job only once its header has arrived, because the release frees its context and the
  // header store entry with it. Headers and the releases of jobs that were read come in job order,
  // so a count of the headers held decides for the oldest of them; a dropped job waits for none.
  logic release_fire;

  assign release_fire = release_valid && release_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_write  <= '0;
      release_read   <= '0;
      release_count  <= '0;
      outstanding    <= '0;
      headers_held   <= '0;
      finish_valid   <= 1'b0;
    end else begin
      finish_valid  <= release_fire;
      release_write <= release_write + JOB_BITS'(push_count);
      if (release_fire) begin
        release_read <= release_read + JOB_BITS'(1);
      end
      release_count <= release_count + (JOB_BITS+1)'(push_count) - (JOB_BITS+1)'(release_fire);
      outstanding   <= outstanding + (JOB_BITS+1)'(take_job) - (JOB_BITS+1)'(release_fire);
      headers_held  <= headers_held + (JOB_BITS+1)'(header_taken)
                     - (JOB_BITS+1)'(release_fire && !release_dropped[release_read]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (3'(e) < push_count) begin
        release_context[release_write + JOB_BITS'(e)] <= push_context[e];
        release_page[release_write + JOB_BITS'(e)]    <= push_page[e];
        release_dropped[release_write + JOB_BITS'(e)] <= push_dropped[e];
      end
    end
    if (release_fire) begin
      finish_context <= release_context[release_read];
    end
  end

  assign release_valid = (release_count != '0) && (release_dropped[release_read] || (headers_held != '0));
  assign release_head  = release_page[release_read];

  rfe_gather_framer #(
    .SLOTS (SLOTS)
  ) u_framer (
    .clk                (clk),
    .rst_n              (rst_n),
    .slot_valid         (slot_valid),
    .slot_send          (slot_send),
    .slot_drop          (slot_drop),
    .slot_header_ready  (slot_header_ready),
    .slot_total         (slot_total),
    .slot_whole         (slot_whole),
    .slot_room          (slot_room),
    .slot_header_whole  (slot_header_whole),
    .slot_header_cut    (slot_header_cut),
    .slot_v6            (slot_v6),
    .slot_use_counter   (slot_use_counter),
    .slot_tuser         (slot_tuser),
    .slot_header        (slot_header),
    .slot_checksum_base (slot_checksum_base),
    .slot_copy_ready         (slot_copy_ready),
    .slot_copy_bytes         (slot_copy_bytes),
    .slot_copy_header        (slot_copy_header),
    .slot_copy_checksum_base (slot_copy_checksum_base),
    .slot_release       (slot_release),
    .window_count       (window_count),
    .window_direct      (window_direct),
    .window_0           (window_0),
    .window_1           (window_1),
    .pop                (pop),
    .tx_axis_tdata      (tx_axis_tdata),
    .tx_axis_tkeep      (tx_axis_tkeep),
    .tx_axis_tuser      (tx_axis_tuser),
    .tx_axis_tlast      (tx_axis_tlast),
    .tx_axis_tvalid     (tx_axis_tvalid),
    .tx_axis_tready     (tx_axis_tready),
    .sent_frame         (sent_frame),
    .sent_datagram      (sent_datagram)
  );

  // Banks read in the next cycles, for the allocator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_banks <= '0;
    end else begin
      gather_banks <= read_banks;
      if (link_read_valid) begin
        gather_banks[link_read_page[PAGE_W-1:SLOT_W]] <= 1'b1;
      end
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events               <= '0;
      events.tx_frame      <= sent_frame;
      events.tx_datagram   <= sent_datagram;
      events.drop_df       <= take_job && drop_df;
      events.drop_mtu      <= take_job && drop_mtu;
      events.drop_checksum <= verify_fail;
    end
  end

  logic unused;
  assign unused = ^{release_push, job.spare};

endmodule
