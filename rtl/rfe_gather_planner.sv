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

  // Job registers
  logic              busy;
  logic [CTX_W-1:0]  context_q;
  logic [3:0]        count_q;
  logic [2:0]        first_slot_q;
  logic [13:0]       total_q;
  logic              overlap_q;
  logic              send_pass;
  logic              sweep_done;
  logic [13:0]       position;

  // Record table, indexed by slot
  logic [7:0]              loaded;
  logic [7:0][12:0]        record_start;
  logic [7:0][13:0]        record_end;
  logic [7:0]              record_final;
  logic [7:0][PAGE_W-1:0]  record_page;

  // Record read order
  logic [3:0] issued;
  logic [3:0] returned;
  logic [2:0] return_slot;

  // Overlap sweep state
  logic [1:0]  step;
  logic [7:0]  covers;
  logic [2:0]  winner;
  logic [13:0] cut;
  logic [2:0]  scan_index;

  // Job taken from the record list, without record reads
  logic memory_start;

  assign memory_start = start && !fast_start;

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

  assign idle        = !busy && !segment_valid;
  assign verify_wait = busy && sweep_done && overlap_q && !send_pass;

  // Issue record reads, offset-0 slot first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_read_valid <= 1'b0;
      issued            <= '0;
    end else if (memory_start) begin
      record_read_valid   <= 1'b1;
      record_read_address <= {start_context, start_first_slot};
      issued              <= 4'd1;
    end else if (record_read_valid && record_read_ready) begin
      if (issued < count_q) begin
        record_read_address <= {context_q, read_slot(issued, first_slot_q)};
        issued              <= issued + 4'd1;
      end else begin
        record_read_valid <= 1'b0;
      end
    end
  end

  // Load returned records
  assign return_slot = read_slot(returned, first_slot_q);

  assign first_record_valid  = record_read_data_valid && (returned == 4'd0);
  assign first_record_length = record_read_data.length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded   <= '0;
      returned <= '0;
    end else begin
      if (memory_start) begin
        loaded   <= '0;
        returned <= '0;
      end else if (record_read_data_valid) begin
        loaded[return_slot] <= 1'b1;
        returned            <= returned + 4'd1;
      end
    end
  end

  // Keep each record's end clamped to the datagram, and whether it reaches the end
  logic [15:0] load_end;

  logic [13:0] load_clamped;
  logic        load_final;

  assign load_end     = {record_read_data.offset, 3'b000} + {2'b00, record_read_data.length};
  assign load_final   = (load_end >= {2'b00, total_q});
  assign load_clamped = (load_end > {2'b00, total_q}) ? total_q : load_end[13:0];

  always_ff @(posedge clk) begin
    if (record_read_data_valid) begin
      record_start[return_slot] <= record_read_data.offset;
      record_end[return_slot]   <= load_clamped;
      record_final[return_slot] <= load_final;
      record_page[return_slot]  <= record_read_data.first_page[PAGE_W-1:0];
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

  // Record arriving at the position; its length is the segment unless the datagram ends first
  logic        arrive_next;
  logic [13:0] position_left;
  logic [13:0] arrive_length;

  assign arrive_next   = record_read_data_valid && ({record_read_data.offset, 3'b000} == {2'b00, position});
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
      match[i]    = loaded[i] && (record_start[i] == {2'b00, match_position[13:3]});
      match_end   = match_end | (match[i] ? record_end[i] : 14'd0);
      match_final = match_final | (match[i] && record_final[i]);
      match_page  = match_page | (match[i] ? record_page[i] : '0);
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

  assign all_loaded = (returned == count_q);
  assign scan_start = {record_start[scan_index], 3'b000};
  assign scan_cuts  = loaded[scan_index] && (scan_index > winner) &&
                      (scan_start > {2'b00, position}) && (scan_start < {2'b00, cut});
  assign winner_end = record_end[winner_next];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      covers_next[i] = loaded[i] && ({record_start[i], 3'b000} <= {2'b00, position}) &&
                       (record_end[i] > position);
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

  // Sweep the datagram
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      matched       <= 1'b0;
      segment_valid <= 1'b0;
      sweep_done    <= 1'b0;
      send_pass     <= 1'b0;
      step          <= STEP_COVER;
    end else begin
      if (segment_valid && segment_ready) begin
        segment_valid <= 1'b0;
      end

      if (memory_start) begin
        matched      <= 1'b0;
        busy         <= 1'b1;
        context_q    <= start_context;
        count_q      <= start_count;
        first_slot_q <= start_first_slot;
        total_q      <= start_total;
        overlap_q    <= start_overlap;
        send_pass    <= !start_overlap;
        sweep_done   <= 1'b0;
        position     <= '0;
        step         <= STEP_COVER;
      end else if (busy && sweep_done) begin
        // Replay after a passed verify, or give up the job
        if (verify_pass) begin
          send_pass  <= 1'b1;
          sweep_done <= 1'b0;
          position   <= '0;
          step       <= STEP_COVER;
        end else if (verify_fail || !overlap_q || send_pass) begin
          busy <= 1'b0;
        end
      end else if (busy && !overlap_q) begin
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
            if (load_final) begin
              sweep_done <= 1'b1;
              busy       <= 1'b0;
            end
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
          if (matched_final) begin
            sweep_done <= 1'b1;
            busy       <= 1'b0;
          end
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
              segment_page   <= record_page[winner];
              segment_skip   <= 14'({2'b00, position} - {record_start[winner], 3'b000});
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

  // Record list of the context written last, kept while its records are one row long and follow each
  // other from offset 0 in slot order. Such a datagram is read as these rows in slot order, so a job
  // that finds all its records here needs no record read and no link.
  logic                   list_ok;
  logic [CTX_W-1:0]       list_context;
  logic [3:0]             list_count;
  logic [13:0]            list_end;
  logic [7:0][PAGE_W-1:0] list_page;
  logic [7:0][5:0]        list_length;

  logic                   written_short;
  logic                   list_restart;
  logic                   list_extend;
  logic                   next_ok;
  logic [CTX_W-1:0]       next_context;
  logic [3:0]             next_count;
  logic [7:0][PAGE_W-1:0] next_page;
  logic [7:0][5:0]        next_length;

  assign written_short = (written_length != 14'd0) && (written_length <= 14'd32);
  assign list_restart  = written_valid && (written_slot == 3'd0);
  assign list_extend   = written_valid && (written_slot != 3'd0) && list_ok && (written_context == list_context) &&
                         ({1'b0, written_slot} == list_count) && ({written_offset, 3'b000} == {2'b00, list_end});

  always_comb begin
    next_context = list_context;
    next_count   = list_count;
    next_ok      = list_ok;
    next_page    = list_page;
    next_length  = list_length;
    if (list_restart) begin
      next_context = written_context;
      next_count   = 4'd1;
      next_ok      = (written_offset == 13'd0) && written_short;
    end else if (written_valid) begin
      next_count   = list_count + 4'd1;
      next_ok      = list_extend && written_short;
    end
    if (written_valid) begin
      next_page[written_slot]   = written_page;
      next_length[written_slot] = written_length[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_ok <= 1'b0;
    end else begin
      list_ok <= next_ok;
    end
  end

  always_ff @(posedge clk) begin
    list_context <= next_context;
    list_count   <= next_count;
    list_page    <= next_page;
    list_length  <= next_length;
    if (written_valid) begin
      list_end <= 14'({written_offset, 3'b000}) + written_length;
    end
  end

  // Take a job of two records or more from the list when the read side is idle
  assign fast_start = start && fast_allowed && !start_overlap && next_ok && (next_context == start_context) &&
                      (next_count == start_count);

  // Rows of the job from the list, two offered a cycle
  logic [7:0][PAGE_W-1:0] queue_page;
  logic [7:0][5:0]        queue_length;
  logic [7:0]             queue_last;
  logic [3:0]             queue_left;
  logic [3:0]             queue_left_next;
  logic [1:0]             queue_popped;

  assign queue_popped    = fast_active ? {1'b0, fast_pop[0]} + {1'b0, fast_pop[1]} : 2'd0;
  assign queue_left_next = fast_start ? start_count : queue_left - {2'd0, queue_popped};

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

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (fast_start) begin
        queue_page[i]   <= next_page[i];
        queue_length[i] <= next_length[i];
        queue_last[i]   <= (4'(i) + 4'd1 == start_count);
      end else if (queue_popped == 2'd1) begin
        queue_page[i]   <= queue_page[(i + 1) % 8];
        queue_length[i] <= queue_length[(i + 1) % 8];
        queue_last[i]   <= queue_last[(i + 1) % 8];
      end else if (queue_popped == 2'd2) begin
        queue_page[i]   <= queue_page[(i + 2) % 8];
        queue_length[i] <= queue_length[(i + 2) % 8];
        queue_last[i]   <= queue_last[(i + 2) % 8];
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_fast
    assign fast_page[i] = queue_page[i];
    assign fast_end[i]  = {3'd0, queue_length[i]};
    assign fast_last[i] = queue_last[i];
  end

  // Check that the list ends where the datagram does
  always_ff @(posedge clk) begin
    if (rst_n && fast_start) begin
      assert ((written_valid ? 14'({written_offset, 3'b000}) + written_length : list_end) == start_total)
        else $error("gather record list ends off the datagram's length");
    end
  end

  logic unused;
  assign unused = ^{record_read_data.reserved, record_read_data.first_page[9], scan_start[15:14],
                    snoop_data.reserved, snoop_data.first_page[9]};

endmodule
