// Gather page walker

module rfe_gather_walker
  import rfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              segment_valid,
  output logic              segment_ready,
  input  logic [PAGE_W-1:0] segment_page,
  input  logic [13:0]       segment_skip,
  input  logic [13:0]       segment_length,
  input  logic              segment_last,
  input  logic              segment_verify,
  input  logic              segment_one_page,

  input  logic              prefetch,
  input  logic [PAGE_W-1:0] prefetch_page,
  output logic              first_fill_valid,
  output logic [8:0]        first_fill,

  output logic              link_read_valid,
  input  logic              link_read_ready,
  output logic [PAGE_W-1:0] link_read_page,
  input  logic              link_read_data_valid,
  input  link_entry_t       link_read_data,

  output logic [1:0]              desc_count,
  output logic [1:0][PAGE_W-1:0]  desc_page,
  output logic [1:0][4:0]         desc_start,
  output logic [1:0][8:0]         desc_end,
  output logic [1:0]              desc_last,
  output logic [1:0]              desc_verify,
  output logic [1:0]              desc_first,
  input  logic [1:0]              desc_pop,
  output logic                    idle
);

  // Segment in progress; reach is the segment's end counted from the current page's start
  logic              active;
  logic [13:0]       skip;
  logic [14:0]       reach;
  logic              last;
  logic              verify;
  logic              prefetched;

  // Link of the current page; the allocator holds its read data until the next read returns
  logic              link_wait;
  logic              link_have;
  logic              live_valid;

  assign live_valid = link_have || (link_wait && link_read_data_valid);

  // First page's link, kept while the second page's link is read ahead of the first segment
  logic              saved_valid;
  logic [PAGE_W-1:0] saved_page;
  logic [PAGE_W-1:0] saved_next;
  logic [8:0]        saved_fill;
  logic              read_ahead;
  logic              drop_ahead;

  assign read_ahead = prefetched && !active && !saved_valid && link_wait && link_read_data_valid;

  // Link in use
  logic              link_valid;
  logic [PAGE_W-1:0] page;
  logic [PAGE_W-1:0] link_next;
  logic [8:0]        link_fill;

  // A segment within one row needs no link: its page holds at least that row, or the whole
  // fragment when the fragment is shorter. Nor does a segment that its datagram's only page holds
  logic              direct;
  logic [PAGE_W-1:0] direct_page;
  logic              segment_short;
  logic              take_direct;

  assign segment_short = ((segment_skip == 14'd0) && (segment_length <= 14'd32)) || segment_one_page;

  assign link_valid = direct || saved_valid || live_valid;
  assign page       = direct ? direct_page : (saved_valid ? saved_page : link_read_page);
  assign link_next  = saved_valid ? saved_next : link_read_data.next_page;
  assign link_fill  = direct ? 9'd256 : (saved_valid ? saved_fill : link_read_data.fill);

  // Descriptor queue, three entries; the issuer sees the oldest two
  typedef struct packed {
    logic [PAGE_W-1:0] page;
    logic [4:0]        start;
    logic [8:0]        finish;
    logic              last;
    logic              verify;
    logic              first;
  } desc_t;

  desc_t [2:0] queue;
  desc_t       arriving;
  desc_t       arriving_short;
  logic [1:0]  queue_count;
  logic [1:0]  popped;


  // Page within the segment
  logic        skip_page;
  logic        ends_here;
  logic [8:0]  page_end;
  logic [1:0]  count_after_pop;
  logic        space;
  logic        emit;
  logic        advance;
  logic        finish;
  logic        accept;
  logic        quiet;

  assign skip_page       = ({5'd0, link_fill} <= skip);
  assign ends_here       = (reach <= {6'd0, link_fill});
  assign page_end        = ends_here ? reach[8:0] : link_fill;
  assign count_after_pop = queue_count - {1'b0, desc_pop[0]} - {1'b0, desc_pop[1]};
  assign space           = (queue_count != 2'd3);
  assign emit            = active && link_valid && !skip_page && space;
  assign advance         = active && link_valid && (skip_page || (emit && !ends_here));
  assign finish          = emit && ends_here;
  assign quiet           = !link_read_valid && !link_wait && !drop_ahead;

  // Take the next segment in the cycle that the current one ends. A short segment may come while a
  // dropped read-ahead is still in flight, since it reads no link, but a segment that reads one
  // must wait until that read is back
  assign segment_ready   = (!active || finish) && !prefetch &&
                           (prefetched ? (!active || segment_short) :
                                         (quiet || (finish && !direct) || segment_short));
  assign accept          = segment_valid && segment_ready;
  assign take_direct     = accept && segment_short && !(prefetched && !active);

  // Queue a short segment as it is taken, when there is room beside this cycle's descriptor
  logic emit_short;

  assign emit_short = take_direct && ({1'b0, queue_count} + {2'd0, emit} <= 3'd2);

  assign idle            = !active && !link_wait && !link_have && !link_read_valid && !saved_valid &&
                           !drop_ahead && (queue_count == 2'd0);

  assign first_fill_valid = prefetched && !saved_valid && link_wait && link_read_data_valid;
  assign first_fill       = link_read_data.fill;

  // Walk the chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active          <= 1'b0;
      prefetched      <= 1'b0;
      link_read_valid <= 1'b0;
      link_wait       <= 1'b0;
      link_have       <= 1'b0;
      saved_valid     <= 1'b0;
      drop_ahead      <= 1'b0;
      direct          <= 1'b0;
    end else begin
      if (link_read_valid && link_read_ready) begin
        link_read_valid <= 1'b0;
        link_wait       <= 1'b1;
      end
      if (link_wait && link_read_data_valid) begin
        link_wait  <= 1'b0;
        link_have  <= !drop_ahead;
        drop_ahead <= 1'b0;
      end

      if (emit) begin
        prefetched <= 1'b0;
      end
      if (finish) begin
        active <= 1'b0;
        direct <= 1'b0;
        if (saved_valid) begin
          saved_valid <= 1'b0;
          drop_ahead  <= link_read_valid || (link_wait && !link_read_data_valid);
        end
        link_have <= 1'b0;
      end

      if (read_ahead) begin
        saved_valid     <= 1'b1;
        saved_page      <= link_read_page;
        saved_next      <= link_read_data.next_page;
        saved_fill      <= link_read_data.fill;
        link_have       <= 1'b0;
        link_read_valid <= 1'b1;
        link_read_page  <= link_read_data.next_page;
      end

      if (advance) begin
        skip  <= skip_page ? skip - {5'd0, link_fill} : '0;
        reach <= reach - {6'd0, link_fill};
        if (saved_valid) begin
          saved_valid <= 1'b0;
        end else begin
          link_have       <= 1'b0;
          link_read_valid <= 1'b1;
          link_read_page  <= link_next;
        end
      end else if (prefetch) begin
        prefetched      <= 1'b1;
        link_read_valid <= 1'b1;
        link_read_page  <= prefetch_page;
      end else if (accept) begin
        active <= !emit_short;
        skip   <= segment_skip;
        reach  <= {1'b0, segment_skip} + {1'b0, segment_length};
        last   <= segment_last;
        verify <= segment_verify;
        if (take_direct) begin
          direct      <= !emit_short;
          direct_page <= segment_page;
        end else if (!prefetched || active) begin
          link_have       <= 1'b0;
          link_read_valid <= 1'b1;
          link_read_page  <= segment_page;
        end
      end
    end
  end

  // Queue the descriptors
  assign popped   = {1'b0, desc_pop[0]} + {1'b0, desc_pop[1]};
  assign arriving = '{page: page, start: skip[7:3], finish: page_end, last: last && ends_here, verify: verify,
                      first: prefetched};

  assign arriving_short = '{page: segment_page, start: 5'd0, finish: segment_length[8:0], last: segment_last,
                            verify: segment_verify, first: 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= count_after_pop + {1'b0, emit} + {1'b0, emit_short};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (emit && (count_after_pop == 2'(i))) begin
        queue[i] <= arriving;
      end else if (emit_short && (count_after_pop + {1'b0, emit} == 2'(i))) begin
        queue[i] <= arriving_short;
      end else if (popped == 2'd1 && i < 2) begin
        queue[i] <= queue[i + 1];
      end else if (popped == 2'd2 && i < 1) begin
        queue[i] <= queue[i + 2];
      end
    end
  end

  assign desc_count = (queue_count == 2'd3) ? 2'd2 : queue_count;

  for (genvar i = 0; i < 2; i++) begin : g_desc
    assign desc_page[i]   = queue[i].page;
    assign desc_start[i]  = queue[i].start;
    assign desc_end[i]    = queue[i].finish;
    assign desc_last[i]   = queue[i].last;
    assign desc_verify[i] = queue[i].verify;
    assign desc_first[i]  = queue[i].first;
  end

  logic unused;
  assign unused = link_read_data.last;

endmodule
