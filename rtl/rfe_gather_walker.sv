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

  // Segment in progress
  logic              active;
  logic [13:0]       skip;
  logic [13:0]       length;
  logic              last;
  logic              verify;
  logic              prefetched;

  // Current page and its link
  logic [PAGE_W-1:0] page;
  logic              link_wait;
  logic              link_have;
  logic [PAGE_W-1:0] link_next;
  logic [8:0]        link_fill;

  // Page within the segment
  logic        skip_page;
  logic [14:0] take_end;
  logic        ends_here;
  logic [8:0]  page_end;
  logic [13:0] taken;
  logic [1:0]  count_after_pop;
  logic        space;
  logic        emit;

  assign skip_page       = ({5'd0, link_fill} <= skip);
  assign take_end        = {1'b0, skip} + {1'b0, length};
  assign ends_here       = (take_end <= {6'd0, link_fill});
  assign page_end        = ends_here ? take_end[8:0] : link_fill;
  assign taken           = {5'd0, page_end} - skip;
  assign count_after_pop = desc_count - {1'b0, desc_pop[0]} - {1'b0, desc_pop[1]};
  assign space           = (count_after_pop != 2'd2);
  assign emit            = active && link_have && !skip_page && space;
  assign segment_ready   = !active && !prefetch;
  assign idle            = !active && !link_wait && !link_have && !link_read_valid && (desc_count == 2'd0);

  assign first_fill_valid = prefetched && link_wait && link_read_data_valid;
  assign first_fill       = link_read_data.fill;

  // Walk the chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active           <= 1'b0;
      prefetched       <= 1'b0;
      link_read_valid  <= 1'b0;
      link_wait        <= 1'b0;
      link_have        <= 1'b0;
    end else begin

      if (link_read_valid && link_read_ready) begin
        link_read_valid <= 1'b0;
        link_wait       <= 1'b1;
      end

      if (link_wait && link_read_data_valid) begin
        link_wait <= 1'b0;
        link_have <= 1'b1;
        link_next <= link_read_data.next_page;
        link_fill <= link_read_data.fill;
      end

      if (prefetch) begin
        page            <= prefetch_page;
        prefetched      <= 1'b1;
        link_read_valid <= 1'b1;
        link_read_page  <= prefetch_page;
      end else if (!active && segment_valid) begin
        active <= 1'b1;
        skip   <= segment_skip;
        length <= segment_length;
        last   <= segment_last;
        verify <= segment_verify;
        if (!prefetched) begin
          page            <= segment_page;
          link_read_valid <= 1'b1;
          link_read_page  <= segment_page;
        end
      end else if (active && link_have && skip_page) begin
        skip            <= skip - {5'd0, link_fill};
        page            <= link_next;
        link_have       <= 1'b0;
        link_read_valid <= 1'b1;
        link_read_page  <= link_next;
      end else if (emit) begin
        prefetched <= 1'b0;
        link_have  <= 1'b0;
        skip       <= '0;
        length     <= length - taken;
        if (ends_here) begin
          active <= 1'b0;
        end else begin
          page            <= link_next;
          link_read_valid <= 1'b1;
          link_read_page  <= link_next;
        end
      end
    end
  end

  // Descriptor queue, two entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count <= '0;
    end else begin
      desc_count <= count_after_pop + {1'b0, emit};
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop[1] || (desc_pop[0] && (desc_count == 2'd1))) begin
      // Queue drains fully; a new entry lands in front
      desc_page[0]   <= page;
      desc_start[0]  <= skip[7:3];
      desc_end[0]    <= page_end;
      desc_last[0]   <= last && ends_here;
      desc_verify[0] <= verify;
      desc_first[0]  <= prefetched;
    end else if (desc_pop[0]) begin
      desc_page[0]   <= desc_page[1];
      desc_start[0]  <= desc_start[1];
      desc_end[0]    <= desc_end[1];
      desc_last[0]   <= desc_last[1];
      desc_verify[0] <= desc_verify[1];
      desc_first[0]  <= desc_first[1];
      desc_page[1]   <= page;
      desc_start[1]  <= skip[7:3];
      desc_end[1]    <= page_end;
      desc_last[1]   <= last && ends_here;
      desc_verify[1] <= verify;
      desc_first[1]  <= prefetched;
    end else if (desc_count == 2'd0) begin
      desc_page[0]   <= page;
      desc_start[0]  <= skip[7:3];
      desc_end[0]    <= page_end;
      desc_last[0]   <= last && ends_here;
      desc_verify[0] <= verify;
      desc_first[0]  <= prefetched;
    end else if (desc_count == 2'd1) begin
      desc_page[1]   <= page;
      desc_start[1]  <= skip[7:3];
      desc_end[1]    <= page_end;
      desc_last[1]   <= last && ends_here;
      desc_verify[1] <= verify;
      desc_first[1]  <= prefetched;
    end
  end

  logic unused;
  assign unused = link_read_data.last;

endmodule
