// Gather record table and segment planner

module rfe_gather_planner
  import rfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic [CTX_W-1:0]  start_context,
  input  logic [3:0]        start_count,
  input  logic [2:0]        start_first_slot,
  input  logic [13:0]       start_total,
  input  logic              start_overlap,
  output logic              idle,
  output logic              accept,
  output logic              hold,

  output logic              verify_wait,
  input  logic              verify_pass,
  input  logic              verify_fail,

  output logic              record_read_valid,
  input  logic              record_read_ready,
  output logic [10:0]       record_read_address,
  input  logic              record_read_data_valid,
  input  record_t           record_read_data,
  output logic              first_record_valid,
  output logic [13:0]       first_record_length,

  output logic              segment_valid,
  input  logic              segment_ready,
  output logic [PAGE_W-1:0] segment_page,
  output logic [13:0]       segment_skip,
  output logic [13:0]       segment_length,
  output logic              segment_last,
  output logic              segment_verify,

  input  logic              hint_pending,
  input  logic [CTX_W-1:0]  hint_pending_context,
  input  logic              hint_data_valid,
  input  logic [10:0]       hint_data_address,
  input  record_t           hint_data,
  input  logic              snoop_valid,
  input  logic [10:0]       snoop_address,
  input  record_t           snoop_data,
  input  logic              fast_allowed,
  output logic              fast_start,
  output logic              fast_active,
  output logic [1:0]        fast_count,
  output logic [1:0][PAGE_W-1:0] fast_page,
  output logic [1:0][8:0]   fast_end,
  output logic [1:0]        fast_last,
  input  logic [1:0]        fast_pop
);

  localparam logic [1:0] STEP_COVER = 2'd0;
  localparam logic [1:0] STEP_WIN   = 2'd1;
  localparam logic [1:0] STEP_SCAN  = 2'd2;
  localparam logic [1:0] STEP_EMIT  = 2'd3;

  // Two jobs at a time: the older is swept while the records of the newer are read. Jobs enter, read
  // their records and are swept in order, so each step keeps its own pointer into the two entries.
  logic [1:0]                   entry_valid;
  logic [1:0][CTX_W-1:0]        entry_context;
  logic [1:0][3:0]              entry_count;
  logic [1:0][2:0]              entry_first_slot;
  logic [1:0][13:0]             entry_total;
  logic [1:0]                   entry_overlap;
  logic [1:0]                   entry_pass;
  logic [1:0][3:0]              entry_issued;
  logic [1:0][3:0]              entry_returned;
  logic                         alloc_index;
  logic                         load_index;
  logic                         return_index;
  logic                         sweep_index;

  // Record tables, indexed by entry and slot
  logic [1:0][7:0]              entry_loaded;
  logic [1:0][7:0][12:0]        record_start;
  logic [1:0][7:0][13:0]        record_end;
  logic [1:0][7:0]              record_final;
  logic [1:0][7:0][PAGE_W-1:0]  record_page;

  // Job being swept
  logic              busy;
  logic [3:0]        count_q;
  logic [13:0]       total_q;
  logic              overlap_q;
  logic              send_pass;
  logic [7:0]        loaded;
  logic              sweep_done;
  logic [13:0]       position;

  assign busy      = entry_valid[sweep_index];
  assign count_q   = entry_count[sweep_index];
  assign total_q   = entry_total[sweep_index];
  assign overlap_q = entry_overlap[sweep_index];
  assign send_pass = entry_pass[sweep_index];
  assign loaded    = entry_loaded[sweep_index];

  // Overlap sweep state
  logic [1:0]  step;
  logic [7:0]  covers;
  logic [2:0]  winner;
  logic [13:0] cut;
  logic [2:0]  scan_index;

  // Job taken from a record table, without record reads
  logic memory_start;

  // Lead of a job taken from a table: the rest of the long record that ends it, and where the sweep
  // of the remaining records starts
  logic              lead_pending;
  logic              lead_rest;
  logic              lead_rest_last;
  logic [PAGE_W-1:0] lead_rest_page;
  logic [13:0]       lead_rest_full;
  logic [1:0]        lead_rest_unit;

  assign memory_start = start && !table_all && !(table_lead_start && lead_whole);

  function automatic logic [2:0] read_slot(input logic [3:0] index, input logic [2:0] first);
    logic [2:0] previous;
    previous = index[2:0] - 3'd1;
    if (index == 4'd0)
      return first;
    else if (previous < first)
      return previous;
    else
      return index[2:0];
  endfunction

  // A job of several records without overlap may enter while another is swept; any other job waits
  // until the planner is empty
  assign idle        = !(|entry_valid) && !segment_valid && !lead_pending;
  assign accept      = !entry_valid[alloc_index] && !(|(entry_valid & entry_overlap)) && !lead_pending;
  assign verify_wait = busy && sweep_done && overlap_q && !send_pass;

  // Issue record reads, offset-0 slot first, entry after entry
  logic       read_take;
  logic       read_free;
  logic [1:0] read_pending;
  logic       read_next;

  assign read_take = record_read_valid && record_read_ready;
  assign read_free = !record_read_valid || read_take;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      read_pending[e] = entry_valid[e] && (entry_issued[e] < entry_count[e]);
    end
  end

  assign read_next = read_pending[load_index] ? load_index : !load_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_read_valid <= 1'b0;
      load_index        <= 1'b0;
      entry_issued      <= '0;
    end else if (read_free && (|read_pending)) begin
      record_read_valid        <= 1'b1;
      load_index               <= read_next;
      record_read_address      <= {entry_context[read_next],
                                   read_slot(entry_issued[read_next], entry_first_slot[read_next])};
      entry_issued[read_next]  <= entry_issued[read_next] + 4'd1;
      if (memory_start) begin
        entry_issued[alloc_index] <= '0;
      end
    end else if (read_free && memory_start) begin
      record_read_valid          <= 1'b1;
      load_index                 <= alloc_index;
      record_read_address        <= {start_context, start_first_slot};
      entry_issued[alloc_index]  <= 4'd1;
    end else begin
      if (read_free) begin
        record_read_valid <= 1'b0;
      end
      if (memory_start) begin
        entry_issued[alloc_index] <= '0;
      end
    end
  end

  // Load returned records into the entry that read them
  logic [2:0]  return_slot;
  logic [3:0]  return_count;
  logic [13:0] return_total;

  assign return_count = entry_count[return_index];
  assign return_total = entry_total[return_index];
  assign return_slot  = read_slot(entry_returned[return_index], entry_first_slot[return_index]);

  assign first_record_valid  = record_read_data_valid && (entry_returned[return_index] == 4'd0);
  assign first_record_length = record_read_data.length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_loaded   <= '0;
      entry_returned <= '0;
      return_index   <= 1'b0;
    end else begin
      if (record_read_data_valid) begin
        entry_loaded[return_index][return_slot] <= 1'b1;
        entry_returned[return_index]            <= entry_returned[return_index] + 4'd1;
        if (entry_returned[return_index] + 4'd1 == return_count) begin
          return_index <= !return_index;
        end
      end
      if (memory_start) begin
        entry_loaded[alloc_index]   <= '0;
        entry_returned[alloc_index] <= '0;
      end
    end
  end

  // Keep each record's end clamped to the datagram, and whether it reaches the end
  logic [15:0] load_end;

  logic [13:0] load_clamped;
  logic        load_final;

  assign load_end     = {record_read_data.offset, 3'b000} + {2'b00, record_read_data.length};
  assign load_final   = (load_end >= {2'b00, return_total});
  assign load_clamped = (load_end > {2'b00, return_total}) ? return_total : load_end[13:0];

  always_ff @(posedge clk) begin
    if (record_read_data_valid) begin
      record_start[return_index][return_slot] <= record_read_data.offset;
      record_end[return_index][return_slot]   <= load_clamped;
      record_final[return_index][return_slot] <= load_final;
      record_page[return_index][return_slot]  <= record_read_data.first_page[PAGE_W-1:0];
    end
  end

  logic        segment_free;
  logic [13:0] match_position;

  assign segment_free = !segment_valid || segment_ready;

  // Matched record, registered
  logic              matched;
  logic [13:0]       matched_end;
  logic              matched_final;
  logic [PAGE_W-1:0] matched_page;

  assign match_position = (matched && segment_free) ? matched_end : position;

  // Record of the swept job arriving at the position; its length is the segment unless the datagram
  // ends first
  logic        arrive_next;
  logic [13:0] position_left;
  logic [13:0] arrive_length;

  assign arrive_next   = record_read_data_valid && (return_index == sweep_index) &&
                         ({record_read_data.offset, 3'b000} == {2'b00, position});
  assign position_left = total_q - position;
  assign arrive_length = (load_end > {2'b00, total_q}) ? position_left : record_read_data.length;

  // Find the record that starts at the position, or at the matched record's end while that one is
  // sent; without overlap at most one does
  logic [7:0]        match;
  logic              match_any;
  logic [13:0]       match_end;
  logic              match_final;
  logic [PAGE_W-1:0] match_page;

  always_comb begin
    match_end   = '0;
    match_final = 1'b0;
    match_page  = '0;
    for (int i = 0; i < 8; i++) begin
      match[i]    = loaded[i] && (record_start[sweep_index][i] == {2'b00, match_position[13:3]});
      match_end   = match_end | (match[i] ? record_end[sweep_index][i] : 14'd0);
      match_final = match_final | (match[i] && record_final[sweep_index][i]);
      match_page  = match_page | (match[i] ? record_page[sweep_index][i] : '0);
    end
    match_any = |match;
  end

  // Overlap sweep helpers
  logic        all_loaded;
  logic [7:0]  covers_next;
  logic [2:0]  winner_next;
  logic [15:0] scan_start;
  logic        scan_cuts;
  logic [13:0] winner_end;

  assign all_loaded = (entry_returned[sweep_index] == count_q);
  assign scan_start = {record_start[sweep_index][scan_index], 3'b000};
  assign scan_cuts  = loaded[scan_index] && (scan_index > winner) &&
                      (scan_start > {2'b00, position}) && (scan_start < {2'b00, cut});
  assign winner_end = record_end[sweep_index][winner_next];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      covers_next[i] = loaded[i] && ({record_start[sweep_index][i], 3'b000} <= {2'b00, position}) &&
                       (record_end[sweep_index][i] > position);
    end
    winner_next = '0;
    for (int i = 0; i < 8; i++) begin
      if (covers[i]) begin
        winner_next = 3'(i);
      end
    end
  end

  // Register the match
  always_ff @(posedge clk) begin
    matched_end   <= match_end;
    matched_final <= match_final;
    matched_page  <= match_page;
  end

  // Enter jobs
  always_ff @(posedge clk) begin
    if (memory_start) begin
      entry_context[alloc_index]    <= start_context;
      entry_count[alloc_index]      <= start_count;
      entry_first_slot[alloc_index] <= start_first_slot;
      entry_total[alloc_index]      <= start_total;
      entry_overlap[alloc_index]    <= start_overlap;
    end
  end

  // Sweep the oldest job, and end it when its last segment is out or its verify fails; the next job's
  // sweep starts in the cycle after. A job started from its table's lead can send its last segment
  // before the records of its lead are back, so it ends only once every record it read has returned:
  // a later record must not land in the entry of the next job.
  logic arrive_emit;
  logic match_emit;
  logic sweep_final;
  logic sweep_sent;
  logic records_in;
  logic sweep_end;

  assign arrive_emit = busy && !sweep_sent && !lead_pending && !overlap_q && arrive_next && !matched && segment_free;
  assign match_emit  = busy && !sweep_sent && !lead_pending && !overlap_q && !(arrive_next && !matched) && matched &&
                       segment_free;
  assign sweep_final = (arrive_emit && load_final) || (match_emit && matched_final);
  assign records_in  = all_loaded ||
                       (record_read_data_valid && (return_index == sweep_index) &&
                        (entry_returned[sweep_index] + 4'd1 == count_q));
  assign sweep_end   = ((sweep_final || sweep_sent) && records_in) ||
                       (busy && sweep_done && !verify_pass && (verify_fail || !overlap_q || send_pass));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_sent <= 1'b0;
    end else if (sweep_end) begin
      sweep_sent <= 1'b0;
    end else if (sweep_final) begin
      sweep_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_pass  <= '0;
      alloc_index <= 1'b0;
      sweep_index <= 1'b0;
    end else begin
      if (sweep_end) begin
        entry_valid[sweep_index] <= 1'b0;
        sweep_index              <= !sweep_index;
      end
      if (busy && sweep_done && verify_pass) begin
        entry_pass[sweep_index] <= 1'b1;
      end
      if (memory_start) begin
        entry_valid[alloc_index] <= 1'b1;
        entry_pass[alloc_index]  <= !start_overlap;
        alloc_index              <= !alloc_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matched       <= 1'b0;
      segment_valid <= 1'b0;
      sweep_done    <= 1'b0;
      step          <= STEP_COVER;
      position      <= '0;
    end else begin
      if (segment_valid && segment_ready) begin
        segment_valid <= 1'b0;
      end

      if (busy && sweep_done) begin
        // Replay after a passed verify
        if (verify_pass) begin
          sweep_done <= 1'b0;
          position   <= '0;
          step       <= STEP_COVER;
        end
      end else if (lead_pending) begin
        // Send the rest of the lead's long record, and sweep the records after it
        if (lead_rest) begin
          segment_valid  <= 1'b1;
          segment_page   <= lead_rest_page;
          segment_skip   <= 14'd32;
          segment_length <= lead_rest_full - 14'd32;
          segment_last   <= lead_rest_last;
          segment_verify <= 1'b0;
        end
        if (!lead_rest_last) begin
          position <= {9'd0, lead_rest_unit, 3'b000} + lead_rest_full;
        end
      end else if (busy && !overlap_q && !sweep_sent) begin
        // Without overlap, send a record that starts at the position as it arrives; find any
        // other in one cycle and send its segment in the next, finding its successor meanwhile
        if (arrive_next && !matched) begin
          if (segment_free) begin
            segment_valid  <= 1'b1;
            segment_page   <= record_read_data.first_page[PAGE_W-1:0];
            segment_skip   <= '0;
            segment_length <= arrive_length;
            segment_last   <= load_final;
            segment_verify <= 1'b0;
            position       <= load_clamped;
          end
        end else if (!matched) begin
          matched <= match_any;
        end else if (segment_free) begin
          matched        <= match_any && !matched_final;
          segment_valid  <= 1'b1;
          segment_page   <= matched_page;
          segment_skip   <= '0;
          segment_length <= matched_end - position;
          segment_last   <= matched_final;
          segment_verify <= 1'b0;
          position       <= matched_end;
        end
      end else if (busy && all_loaded) begin
        // Newest record wins where records overlap
        case (step)
          STEP_COVER: begin
            covers <= covers_next;
            step   <= STEP_WIN;
          end
          STEP_WIN: begin
            winner     <= winner_next;
            cut        <= winner_end;
            scan_index <= '0;
            step       <= STEP_SCAN;
          end
          STEP_SCAN: begin
            if (scan_cuts) begin
              cut <= scan_start[13:0];
            end
            scan_index <= scan_index + 3'd1;
            if (scan_index == 3'd7) begin
              step <= STEP_EMIT;
            end
          end
          default: begin
            if (segment_free) begin
              segment_valid  <= 1'b1;
              segment_page   <= record_page[sweep_index][winner];
              segment_skip   <= 14'({2'b00, position} - {record_start[sweep_index][winner], 3'b000});
              segment_length <= cut - position;
              segment_last   <= (cut == total_q);
              segment_verify <= !send_pass;
              position       <= cut;
              step           <= STEP_COVER;
              if (cut == total_q) begin
                sweep_done <= 1'b1;
              end
            end
          end
        endcase
      end

      // Start the next job's sweep from its beginning
      if (sweep_end) begin
        matched    <= 1'b0;
        sweep_done <= 1'b0;
        position   <= '0;
        step       <= STEP_COVER;
      end
    end
  end

  // Land the context manager's record writes, which come from the far side of the die
  logic              written_valid;
  logic [CTX_W-1:0]  written_context;
  logic [2:0]        written_slot;
  logic [12:0]       written_offset;
  logic [13:0]       written_length;
  logic [PAGE_W-1:0] written_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= snoop_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_context <= snoop_address[10:3];
    written_slot    <= snoop_address[2:0];
    written_offset  <= snoop_data.offset;
    written_length  <= snoop_data.length;
    written_page    <= snoop_data.first_page[PAGE_W-1:0];
  end

  // Record tables of the two contexts written or hinted last. A slot is loaded by its record write,
  // or by a hinted read. Slots fill in arrival order, so a write ends the context's records at its
  // slot: hinted reads of later slots are stale and dropped, and a write to slot 0 starts a new
  // datagram. A hinted read of a slot already written was issued before the write and is dropped.
  // Only the fields that rows read without a link need are kept: a record's first row, up to 32
  // bytes, lies at the start of its first page.
  logic [1:0]                  table_held;
  logic [1:0][CTX_W-1:0]       table_context;
  logic [1:0][7:0]             table_loaded;
  logic [1:0][7:0]             table_written;
  logic [1:0]                  table_top_valid;
  logic [1:0][2:0]             table_top;
  logic [1:0][7:0][4:0]        table_offset;
  logic [1:0][7:0]             table_short;
  logic [1:0][7:0][5:0]        table_length;
  logic [1:0][7:0]             table_lead;
  logic [1:0][7:0]             table_long;
  logic [1:0][7:0][13:0]       table_full;
  logic [1:0][7:0][PAGE_W-1:0] table_page;
  logic                        table_recent;

  // Hinted read, as it returns
  logic [CTX_W-1:0] hinted_context;
  logic [2:0]       hinted_slot;
  logic             hinted_short;
  logic             written_short;
  logic             hinted_long;
  logic             written_long;
  logic             hinted_lead;
  logic             written_lead;
  logic [5:0]       hinted_row;
  logic [5:0]       written_row;

  assign hinted_context  = hint_data_address[10:3];
  assign hinted_slot     = hint_data_address[2:0];
  assign hinted_short    = (hint_data.length != 14'd0) && (hint_data.length <= 14'd32) &&
                         (hint_data.offset[12:5] == 8'd0);
  assign written_short = (written_length != 14'd0) && (written_length <= 14'd32) &&
                         (written_offset[12:5] == 8'd0);

  // A record that starts in the first 32 bytes, and its first row
  assign hinted_long   = (hint_data.length > 14'd32);
  assign written_long  = (written_length > 14'd32);
  assign hinted_lead   = (hint_data.offset[12:2] == 11'd0);
  assign written_lead  = (written_offset[12:2] == 11'd0);
  assign hinted_row    = hinted_long ? 6'd32 : hint_data.length[5:0];
  assign written_row   = written_long ? 6'd32 : written_length[5:0];

  // Find each event's table; a context that no table holds replaces the one used less recently. A
  // new write and a new hinted read of another context meet rarely: the write takes the table and the
  // read is dropped.
  logic [1:0] write_hit;
  logic [1:0] read_hit;
  logic       write_new;
  logic       read_new;
  logic       replace;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      read_hit[t] = hint_data_valid && table_held[t] && (table_context[t] == hinted_context);
    end
  end

  // Find a record write's table as the write is landed, against the tables as they stand after this
  // cycle, so that the context compare stays off the path from the tables to the kept rows and the hold
  logic [1:0]            next_held;
  logic [1:0][CTX_W-1:0] next_context;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      next_held[t]    = table_held[t] || ((write_new || read_new) && (replace == 1'(t)));
      next_context[t] = ((write_new || read_new) && (replace == 1'(t))) ?
                        (write_new ? written_context : hinted_context) : table_context[t];
    end
  end

  logic [1:0] ahead_hit;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      ahead_hit[t] = snoop_valid && next_held[t] && (next_context[t] == snoop_address[10:3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hit <= '0;
    end else begin
      write_hit <= ahead_hit;
    end
  end

  // Never replace a table whose record write lands now: the write was matched to its context a cycle
  // ahead and must land in that context's records
  assign replace   = write_hit[0] || (!write_hit[1] && !table_recent);
  assign write_new = written_valid && !(|write_hit);
  assign read_new  = hint_data_valid && !(|read_hit) && !(written_valid && (written_context == hinted_context));

  // Slots kept by a write: those up to its own
  logic [7:0] write_keep;

  assign write_keep = 8'hFF >> (3'd7 - written_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_held   <= '0;
      table_recent <= 1'b0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if ((write_new || read_new) && (replace == 1'(t))) begin
          table_held[t] <= 1'b1;
        end
      end
      if (write_new || read_new) begin
        table_recent <= replace;
      end
    end
  end

  // Next table contents
  logic [1:0]      fresh;
  logic [1:0]      take_write;
  logic [1:0]      take_read;
  logic [1:0][7:0] kept_loaded;
  logic [1:0][7:0] kept_written;
  logic [1:0]      kept_top_valid;
  logic [1:0]      read_lands;
  logic [1:0][7:0] next_loaded;
  logic [1:0][7:0] next_written;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      fresh[t]          = (write_new || read_new) && (replace == 1'(t));
      take_write[t]     = write_hit[t] || (write_new && (replace == 1'(t)));
      take_read[t]      = (read_hit[t] && !fresh[t]) || (read_new && !write_new && (replace == 1'(t))) ||
                          (write_new && (replace == 1'(t)) && hint_data_valid && (written_context == hinted_context));
      kept_loaded[t]    = fresh[t] ? 8'd0 : table_loaded[t];
      kept_written[t]   = fresh[t] ? 8'd0 : table_written[t];
      kept_top_valid[t] = !fresh[t] && table_top_valid[t];

      // Take a hinted read unless its slot is written or past the last write
      read_lands[t]   = take_read[t] && !kept_written[t][hinted_slot] && !(kept_top_valid[t] && (hinted_slot > table_top[t]));
      next_loaded[t]  = kept_loaded[t] | (read_lands[t] ? (8'd1 << hinted_slot) : 8'd0);
      next_written[t] = kept_written[t];

      // A write wins over a read of its slot in the same cycle
      if (take_write[t]) begin
        next_loaded[t]  = (next_loaded[t] & write_keep) | (8'd1 << written_slot);
        next_written[t] = (kept_written[t] & write_keep) | (8'd1 << written_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      table_loaded[t]  <= next_loaded[t];
      table_written[t] <= next_written[t];
      if (take_write[t]) begin
        table_top_valid[t] <= 1'b1;
        table_top[t]       <= written_slot;
      end else begin
        table_top_valid[t] <= kept_top_valid[t];
      end
      if (fresh[t]) begin
        table_context[t] <= write_new ? written_context : hinted_context;
      end
      for (int i = 0; i < 8; i++) begin
        if (take_write[t] && (written_slot == 3'(i))) begin
          table_offset[t][i] <= written_offset[4:0];
          table_short[t][i]  <= written_short;
          table_length[t][i] <= written_row;
          table_lead[t][i]   <= written_lead;
          table_long[t][i]   <= written_long;
          table_full[t][i]   <= written_length;
          table_page[t][i]   <= written_page;
        end else if (read_lands[t] && (hinted_slot == 3'(i))) begin
          table_offset[t][i] <= hint_data.offset[4:0];
          table_short[t][i]  <= hinted_short;
          table_length[t][i] <= hinted_row;
          table_lead[t][i]   <= hinted_lead;
          table_long[t][i]   <= hinted_long;
          table_full[t][i]   <= hint_data.length;
          table_page[t][i]   <= hint_data.first_page[PAGE_W-1:0];
        end
      end
    end
  end

  // Tables as they stand after this cycle's write, for a job that starts now
  logic [1:0][7:0]             view_loaded;
  logic [1:0][7:0]             view_short;
  logic [1:0][7:0][4:0]        view_offset;
  logic [1:0][7:0][5:0]        view_length;
  logic [1:0][7:0][PAGE_W-1:0] view_page;
  logic [1:0][7:0]             view_lead;
  logic [1:0][7:0]             view_long;
  logic [1:0][7:0][13:0]       view_full;
  logic [7:0]                  count_mask;
  logic [1:0]                  table_match;
  logic [1:0]                  table_ready;

  assign count_mask = 8'(9'h1FF >> (4'd9 - start_count));

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      view_loaded[t] = table_loaded[t];
      view_short[t]  = table_short[t];
      view_offset[t] = table_offset[t];
      view_length[t] = table_length[t];
      view_page[t]   = table_page[t];
      view_lead[t]   = table_lead[t];
      view_long[t]   = table_long[t];
      view_full[t]   = table_full[t];
      if (write_hit[t]) begin
        view_lead[t][written_slot]    = written_lead;
        view_long[t][written_slot]    = written_long;
        view_full[t][written_slot]    = written_length;
        view_loaded[t]                = (table_loaded[t] & write_keep) | (8'd1 << written_slot);
        view_short[t][written_slot]   = written_short;
        view_offset[t][written_slot]  = written_offset[4:0];
        view_length[t][written_slot]  = written_row;
        view_page[t][written_slot]    = written_page;
      end
      table_match[t] = table_held[t] && (table_context[t] == start_context);
      table_ready[t] = (view_loaded[t] == count_mask) && ((view_short[t] & count_mask) == count_mask);
    end
  end

  // Work out each table's rows ahead of the job's context, which then picks one table
  logic [1:0][7:0][PAGE_W-1:0] each_sorted_page;
  logic [1:0][7:0][5:0]        each_sorted_length;
  logic [1:0][7:0][4:0]        each_sorted_offset;
  logic [1:0]                  each_lead_ok;
  logic [1:0]                  each_first_long;
  logic [1:0][2:0]             each_lead_count;
  logic [1:0]                  each_lead_long;
  logic [1:0][1:0]             each_lead_unit;
  logic [1:0][3:0][PAGE_W-1:0] each_lead_page;
  logic [1:0][3:0][5:0]        each_lead_row;
  logic [1:0][PAGE_W-1:0]      each_rest_page;
  logic [1:0][13:0]            each_rest_full;
  logic [1:0][7:0]             each_lead_slots;

  for (genvar t = 0; t < 2; t++) begin : g_table
    // Order the chosen table's records by offset
    logic [7:0]                   chosen_loaded;
    logic [7:0][4:0]              chosen_offset;
    logic [7:0][5:0]              chosen_length;
    logic [7:0][PAGE_W-1:0]       chosen_page;
    logic [7:0][2:0]              rank;

    assign chosen_loaded = view_loaded[t];
    assign chosen_offset = view_offset[t];
    assign chosen_length = view_length[t];
    assign chosen_page   = view_page[t];

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        rank[i] = '0;
        for (int j = 0; j < 8; j++) begin
          if ((j != i) && chosen_loaded[j] && (chosen_offset[j] < chosen_offset[i])) begin
            rank[i] = rank[i] + 3'd1;
          end
        end
      end
    end

    // Rows in offset order
    logic [7:0][PAGE_W-1:0] sorted_page;
    logic [7:0][5:0]        sorted_length;
    logic [7:0][4:0]        sorted_offset;

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        sorted_page[i]   = '0;
        sorted_length[i] = '0;
        sorted_offset[i] = '0;
        for (int j = 0; j < 8; j++) begin
          if (chosen_loaded[j] && (rank[j] == 3'(i))) begin
            sorted_page[i]   = sorted_page[i] | chosen_page[j];
            sorted_length[i] = sorted_length[i] | chosen_length[j];
            sorted_offset[i] = sorted_offset[i] | chosen_offset[j];
          end
        end
      end
    end

    // Records that start in the first 32 bytes, by 8-byte unit
    logic [3:0]              unit_found;
    logic [3:0][5:0]         unit_row;
    logic [3:0]              unit_long;
    logic [3:0][13:0]        unit_full;
    logic [3:0][PAGE_W-1:0]  unit_page;
    logic [3:0][2:0]         unit_end;

    always_comb begin
      for (int u = 0; u < 4; u++) begin
        unit_found[u] = 1'b0;
        unit_row[u]   = '0;
        unit_long[u]  = 1'b0;
        unit_full[u]  = '0;
        unit_page[u]  = '0;
        for (int j = 0; j < 8; j++) begin
          if (chosen_loaded[j] && view_lead[t][j] && (chosen_offset[j][1:0] == 2'(u))) begin
            unit_found[u] = 1'b1;
            unit_row[u]   = unit_row[u] | chosen_length[j];
            unit_long[u]  = unit_long[u] | view_long[t][j];
            unit_full[u]  = unit_full[u] | view_full[t][j];
            unit_page[u]  = unit_page[u] | chosen_page[j];
          end
        end
        // Unit at which the record ends, 4 or more when past the first 32 bytes
        unit_end[u] = (unit_long[u] || ({1'b0, unit_row[u]} + 7'(u * 8) >= 7'd32)) ? 3'd4 :
                      3'(({1'b0, unit_row[u]} + 7'(u * 8) + 7'd7) >> 3);
      end
    end

    // Follow the records from offset 0 until one reaches past the first 32 bytes: their first rows
    // hold the first output beat's payload, and need no link
    logic [3:0] lead_chain;
    logic [3:0] lead_need;
    logic [3:0] lead_last;
    logic [2:0] lead_count;

    assign lead_need[0]  = 1'b1;
    assign lead_chain[0] = unit_found[0];
    assign lead_need[1]  = lead_chain[0] && (unit_end[0] == 3'd1);
    assign lead_chain[1] = lead_need[1] && unit_found[1];
    assign lead_need[2]  = (lead_chain[0] && (unit_end[0] == 3'd2)) || (lead_chain[1] && (unit_end[1] == 3'd2));
    assign lead_chain[2] = lead_need[2] && unit_found[2];
    assign lead_need[3]  = (lead_chain[0] && (unit_end[0] == 3'd3)) || (lead_chain[1] && (unit_end[1] == 3'd3)) ||
                           (lead_chain[2] && (unit_end[2] == 3'd3));
    assign lead_chain[3] = lead_need[3] && unit_found[3];

    always_comb begin
      for (int u = 0; u < 4; u++) begin
        lead_last[u] = lead_chain[u] && (unit_end[u] == 3'd4);
      end
      lead_count = 3'({2'd0, lead_chain[0]} + {2'd0, lead_chain[1]} + {2'd0, lead_chain[2]} + {2'd0, lead_chain[3]});
    end

    // Rows from the lead, and the record that ends it
    logic [1:0]             lead_unit;
    logic                   lead_long;
    logic [3:0][PAGE_W-1:0] lead_page;
    logic [3:0][5:0]        lead_row;

    always_comb begin
      lead_unit = '0;
      for (int u = 0; u < 4; u++) begin
        if (lead_last[u]) begin
          lead_unit = 2'(u);
        end
      end
      lead_long = unit_long[lead_unit];
      lead_page = '0;
      lead_row  = '0;
      for (int k = 0; k < 4; k++) begin
        for (int u = 0; u < 4; u++) begin
          if (lead_chain[u] && (3'(k) == 3'({2'd0, lead_chain[0] && (u > 0)} + {2'd0, lead_chain[1] && (u > 1)} +
                                            {2'd0, lead_chain[2] && (u > 2)}))) begin
            lead_page[k] = lead_page[k] | unit_page[u];
            lead_row[k]  = lead_row[k] | unit_row[u];
          end
        end
      end
    end


    assign each_sorted_page[t]   = sorted_page;
    assign each_sorted_length[t] = sorted_length;
    assign each_sorted_offset[t] = sorted_offset;
    assign each_lead_ok[t]       = !unit_long[0] && (unit_end[0] != 3'd4) && ((lead_need & unit_found) == lead_need) &&
                                   (|lead_last);
    assign each_first_long[t]    = unit_found[0] && (unit_end[0] == 3'd4);
    assign each_lead_count[t]    = lead_count;
    assign each_lead_long[t]     = lead_long;
    assign each_lead_unit[t]     = lead_unit;
    assign each_lead_page[t]     = lead_page;
    assign each_lead_row[t]      = lead_row;
    assign each_rest_page[t]     = unit_page[lead_unit];
    assign each_rest_full[t]     = unit_full[lead_unit];
    assign each_lead_slots[t]    = chosen_loaded & view_lead[t];
  end

  // Register each table's rows, with the record write that lands as they are worked out: a lead uses
  // those of the cycle before its job, a job taken whole those of its own cycle from the next cycle on
  logic [1:0][7:0][PAGE_W-1:0] kept_sorted_page;
  logic [1:0][7:0][5:0]        kept_sorted_length;
  logic [1:0][7:0][4:0]        kept_sorted_offset;
  logic [1:0]                  kept_lead_ok;
  logic [1:0][2:0]             kept_lead_count;
  logic [1:0]                  kept_lead_long;
  logic [1:0][1:0]             kept_lead_unit;
  logic [1:0][3:0][PAGE_W-1:0] kept_lead_page;
  logic [1:0][3:0][5:0]        kept_lead_row;
  logic [1:0][PAGE_W-1:0]      kept_rest_page;
  logic [1:0][13:0]            kept_rest_full;
  logic [1:0][7:0]             kept_lead_slots;

  always_ff @(posedge clk) begin
    kept_sorted_page   <= each_sorted_page;
    kept_sorted_length <= each_sorted_length;
    kept_sorted_offset <= each_sorted_offset;
    kept_lead_count    <= each_lead_count;
    kept_lead_long     <= each_lead_long;
    kept_lead_unit     <= each_lead_unit;
    kept_lead_page     <= each_lead_page;
    kept_lead_row      <= each_lead_row;
    kept_rest_page     <= each_rest_page;
    kept_rest_full     <= each_rest_full;
    kept_lead_slots    <= each_lead_slots;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_lead_ok <= '0;
    end else begin
      kept_lead_ok <= each_lead_ok;
    end
  end

  // Keep the context whose rows were kept. A table can take another context in the cycle in which its
  // rows are kept, so a job starts from kept rows only when they are of its own context.
  logic [1:0]            kept_held;
  logic [1:0][CTX_W-1:0] kept_context;
  logic [1:0]            kept_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_held <= '0;
    end else begin
      kept_held <= table_held;
    end
  end

  always_ff @(posedge clk) begin
    kept_context <= table_context;
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      kept_match[t] = kept_held[t] && (kept_context[t] == start_context);
    end
  end

  // Find a cycle ahead whether the record write that lands with the kept rows touches a record of
  // the first 32 bytes or ends the records below one
  logic [1:0] lead_write_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_write_block <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        lead_write_block[t] <= ahead_hit[t] && ((snoop_data.offset[12:2] == 11'd0) || (snoop_address[2:0] == 3'd0) ||
                                                (|(each_lead_slots[t] >> snoop_address[2:0])));
      end
    end
  end

  // The table that holds the job's context, and whether its kept lead still stands: the record write
  // that lands now must neither touch a record of the first 32 bytes nor end the records below one
  logic       chosen;
  logic [1:0] lead_now;
  logic       lead_ready;
  logic [2:0] lead_count;
  logic       lead_long;

  assign chosen     = table_match[1];
  assign lead_count = kept_lead_count[chosen];
  assign lead_long  = kept_lead_long[chosen];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      lead_now[t] = kept_match[t] && kept_lead_ok[t] && !lead_write_block[t] &&
                    (kept_lead_long[t] || ({1'b0, kept_lead_count[t]} < start_count));
    end
  end

  assign lead_ready = |(table_match & lead_now);

  // Keep, for the hold, what each table offers as it stands after this cycle: the flags then come
  // from registers alone, off the path from the job to its acceptance
  logic [1:0] table_lead_ok;
  logic [1:0] table_first_long;
  logic [1:0] table_complete;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      table_lead_ok[t]    <= each_lead_ok[t];
      table_first_long[t] <= each_first_long[t];
    end
  end

  // Whether each table holds all records up to its last write, as it will stand in the next cycle
  // with the record write that lands then. A job that waits for hinted reads is then released in the
  // cycle in which its last record lands, not a cycle after.
  logic [2:0]      snoop_slot;
  logic [7:0]      snoop_keep;
  logic            snoop_short;
  logic [1:0][7:0] next_short;
  logic [1:0]      next_top_valid;
  logic [1:0][2:0] next_top;
  logic [1:0][7:0] hit_loaded;
  logic [1:0][7:0] hit_short;
  logic [1:0]      complete_with_write;
  logic [1:0]      complete_without_write;

  assign snoop_slot  = snoop_address[2:0];
  assign snoop_keep  = 8'hFF >> (3'd7 - snoop_slot);
  assign snoop_short = (snoop_data.length != 14'd0) && (snoop_data.length <= 14'd32) &&
                       (snoop_data.offset[12:5] == 8'd0);

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      // Short flags and last write after this cycle
      for (int i = 0; i < 8; i++) begin
        if (take_write[t] && (written_slot == 3'(i))) begin
          next_short[t][i] = written_short;
        end else if (read_lands[t] && (hinted_slot == 3'(i))) begin
          next_short[t][i] = hinted_short;
        end else begin
          next_short[t][i] = table_short[t][i];
        end
      end
      next_top_valid[t] = take_write[t] || kept_top_valid[t];
      next_top[t]       = take_write[t] ? written_slot : table_top[t];

      // With the write matched now, and without it
      hit_loaded[t]             = (next_loaded[t] & snoop_keep) | (8'd1 << snoop_slot);
      hit_short[t]              = next_short[t];
      hit_short[t][snoop_slot]  = snoop_short;
      complete_with_write[t]    = (hit_loaded[t] == snoop_keep) && ((hit_short[t] & hit_loaded[t]) == hit_loaded[t]);
      complete_without_write[t] = next_top_valid[t] && (next_loaded[t] == (8'hFF >> (3'd7 - next_top[t]))) &&
                                  ((next_short[t] & next_loaded[t]) == next_loaded[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_complete <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        table_complete[t] <= ahead_hit[t] ? complete_with_write[t] : complete_without_write[t];
      end
    end
  end

  // Take a job of two records or more from a table when the read side is idle: all of it when every
  // record is one row, or else the rows of its first 32 bytes while the planner reads the rest
  logic table_all;
  logic table_lead_start;
  logic lead_whole;

  assign table_all        = start && fast_allowed && !start_overlap && |(table_match & table_ready);
  assign table_lead_start = start && fast_allowed && !start_overlap && !table_all && lead_ready;
  assign lead_whole       = ({1'b0, lead_count} == start_count);
  assign fast_start       = table_all || table_lead_start;

  // Hold a job that waits only for hinted reads of its context, or for the rows of a record write
  // that lands in its table's first 32 bytes now, so that it can still be taken from its table
  assign hold = fast_allowed && !start_overlap && (start_count >= 4'd2) && hint_pending &&
                (hint_pending_context == start_context) &&
                !(|((table_match & table_complete) | (kept_match & (table_lead_ok | table_first_long)))) ||
                fast_allowed && !start_overlap && (start_count >= 4'd2) && |(table_match & write_hit) &&
                !(|(table_match & table_ready)) &&
                (written_lead || kept_lead_slots[chosen][written_slot]) &&
                !((written_offset == 13'd0) && (written_length >= 14'd32));

  // Rows of the job from the list, two offered a cycle
  logic [3:0] queue_left;
  logic [3:0] queue_left_next;
  logic [1:0] queue_popped;

  assign queue_popped    = fast_active ? {1'b0, fast_pop[0]} + {1'b0, fast_pop[1]} : 2'd0;
  assign queue_left_next = table_all ? start_count :
                           (table_lead_start ? {1'b0, lead_count} : queue_left - {2'd0, queue_popped});

  // Keep the count offered and the walker select in flops, since they steer the issuer's inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_left  <= '0;
      fast_active <= 1'b0;
      fast_count  <= '0;
    end else begin
      queue_left  <= queue_left_next;
      fast_active <= (queue_left_next != 4'd0);
      fast_count  <= (queue_left_next >= 4'd2) ? 2'd2 : queue_left_next[1:0];
    end
  end

  // Rows of a job just taken come from the kept rows of its table
  logic fast_first;
  logic fast_all;
  logic fast_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_first <= 1'b0;
    end else begin
      fast_first <= fast_start;
    end
  end

  always_ff @(posedge clk) begin
    if (fast_start) begin
      fast_all   <= table_all;
      fast_table <= chosen;
    end
  end

  // The two rows on offer sit in head flops, so that they reach the issuer straight from flops and
  // the issuer's pop steers only them. The job's other rows stay in place by their index, and the
  // two after the head are picked by the head's index off that path. The rows of a job taken whole
  // are the sorted rows of its table, its first two loaded as it is taken and the rest in the next
  // cycle from the kept rows. The rows of a lead all come from the rows kept with its lead count.
  logic [1:0][PAGE_W-1:0] head_page;
  logic [1:0][5:0]        head_length;
  logic [1:0]             head_last;
  logic [2:0]             head_index;
  logic [7:2][PAGE_W-1:0] row_page;
  logic [7:2][5:0]        row_length;
  logic [7:0]             row_last;
  logic [3:2][PAGE_W-1:0] next_page;
  logic [3:2][5:0]        next_length;
  logic [3:2]             next_last;

  always_comb begin
    for (int k = 2; k < 4; k++) begin
      next_page[k]   = '0;
      next_length[k] = '0;
      next_last[k]   = 1'b0;
      for (int i = 2; i < 8; i++) begin
        if ({1'b0, head_index} + 4'(k) == 4'(i)) begin
          next_page[k]   = row_page[i];
          next_length[k] = row_length[i];
          next_last[k]   = row_last[i];
        end
      end
      if (fast_first && fast_all) begin
        next_page[k]   = kept_sorted_page[fast_table][k];
        next_length[k] = kept_sorted_length[fast_table][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_all) begin
      for (int i = 0; i < 8; i++) begin
        row_last[i] <= (4'(i) + 4'd1 == start_count);
      end
    end else if (table_lead_start) begin
      row_last <= '0;
    end
  end

  // Store the rows after the head by their index
  always_ff @(posedge clk) begin
    if (table_lead_start) begin
      for (int i = 2; i < 4; i++) begin
        row_page[i]   <= kept_lead_page[chosen][i];
        row_length[i] <= kept_lead_row[chosen][i];
      end
    end else if (fast_first && fast_all) begin
      for (int i = 2; i < 8; i++) begin
        row_page[i]   <= kept_sorted_page[fast_table][i];
        row_length[i] <= kept_sorted_length[fast_table][i];
      end
    end
  end

  // Load the head as the job is taken, and move it on by the rows popped
  always_ff @(posedge clk) begin
    if (table_all || table_lead_start) begin
      head_index <= '0;
      for (int i = 0; i < 2; i++) begin
        head_page[i]   <= table_all ? each_sorted_page[chosen][i] : kept_lead_page[chosen][i];
        head_length[i] <= table_all ? each_sorted_length[chosen][i] : kept_lead_row[chosen][i];
        head_last[i]   <= table_all && (4'(i) + 4'd1 == start_count);
      end
    end else if (queue_popped == 2'd1) begin
      head_index     <= head_index + 3'd1;
      head_page[0]   <= head_page[1];
      head_length[0] <= head_length[1];
      head_last[0]   <= head_last[1];
      head_page[1]   <= next_page[2];
      head_length[1] <= next_length[2];
      head_last[1]   <= next_last[2];
    end else if (queue_popped == 2'd2) begin
      head_index  <= head_index + 3'd2;
      head_page   <= next_page;
      head_length <= next_length;
      head_last   <= next_last;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_fast
    assign fast_page[i] = head_page[i];
    assign fast_end[i]  = {3'd0, head_length[i]};
    assign fast_last[i] = head_last[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_pending <= 1'b0;
    end else begin
      lead_pending <= table_lead_start;
    end
  end

  always_ff @(posedge clk) begin
    if (table_lead_start) begin
      lead_rest      <= lead_long;
      lead_rest_last <= lead_whole;
      lead_rest_page <= kept_rest_page[chosen];
      lead_rest_full <= kept_rest_full[chosen];
      lead_rest_unit <= kept_lead_unit[chosen];
    end
  end

  // Check that the rows follow each other from offset 0 to the datagram's end
  logic [8:0] rows_end;
  logic       rows_follow;
  logic [3:0] rows_count;
  logic [13:0] rows_total;

  always_ff @(posedge clk) begin
    if (fast_start) begin
      rows_count <= start_count;
      rows_total <= start_total;
    end
  end

  always_comb begin
    rows_end    = '0;
    rows_follow = 1'b1;
    for (int j = 0; j < 8; j++) begin
      if (4'(j) < rows_count) begin
        rows_follow = rows_follow && ({1'b0, kept_sorted_offset[fast_table][j], 3'b000} == rows_end);
        rows_end    = rows_end + {3'd0, kept_sorted_length[fast_table][j]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && fast_first && fast_all) begin
      assert (rows_follow && ({5'd0, rows_end} == rows_total))
        else $error("gather record table does not cover the datagram in order");
    end
  end

  logic unused;
  assign unused = ^{record_read_data.reserved, record_read_data.first_page[9], scan_start[15:14],
                    snoop_data.reserved, snoop_data.first_page[9], hint_data.reserved, hint_data.first_page[9],
                    hint_data.length[13:6], hint_data.offset[12:5]};

endmodule
