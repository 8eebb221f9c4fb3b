// Page link memory ports

module rfe_alloc_link
  import rfe_pkg::*;
#(
  parameter int TAG_W = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  writer_valid,
  input  logic [PAGE_W-1:0]     writer_page,
  input  link_entry_t           writer_entry,

  input  logic                  context_valid,
  input  logic [PAGE_W-1:0]     context_page,
  input  link_entry_t           context_entry,
  output logic [2:0]            context_count,

  input  logic                  gather_valid,
  output logic                  gather_ready,
  input  logic [PAGE_W-1:0]     gather_page,
  output logic                  gather_data_valid,
  output link_entry_t           gather_data,

  input  logic [1:0]             release_valid,
  output logic [1:0]             release_ready,
  input  logic [1:0][PAGE_W-1:0] release_page,
  input  logic [1:0]             release_skip,
  input  logic                   release_urgent,
  input  logic [1:0][TAG_W-1:0]  release_tag,
  output logic [1:0]             release_data_valid,
  output logic [1:0][TAG_W-1:0]  release_data_tag,
  output logic [1:0][PAGE_W-1:0] release_data_next,
  output logic [1:0]             release_data_last,

  output logic [1:0]            ram_enable,
  output logic [1:0]            ram_write,
  output logic [1:0][7:0]       ram_address,
  output logic [1:0][31:0]      ram_write_data,
  input  logic [1:0][31:0]      ram_read_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_PTR_W = $clog2(QUEUE_DEPTH);
  localparam int LINK_W = $bits(link_entry_t);

  // Queue the context manager's writes
  logic [QUEUE_DEPTH-1:0]              queue_valid_q;
  logic [QUEUE_DEPTH-1:0][PAGE_W-1:0]  queue_page;
  logic [QUEUE_DEPTH-1:0][LINK_W-1:0]  queue_entry;
  logic [QUEUE_PTR_W-1:0]              queue_read_q;
  logic [QUEUE_PTR_W-1:0]              queue_write_q;
  logic [QUEUE_PTR_W:0]                queue_count_q;
  logic                                queue_pop;
  logic                                queue_empty;
  logic [PAGE_W-1:0]                   head_page;
  link_entry_t                         head_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
      queue_read_q  <= '0;
      queue_write_q <= '0;
      queue_count_q <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (context_valid && (queue_write_q == QUEUE_PTR_W'(i)))
          queue_valid_q[i] <= 1'b1;
        else if (queue_pop && (queue_read_q == QUEUE_PTR_W'(i)))
          queue_valid_q[i] <= 1'b0;
      end
      if (context_valid)
        queue_write_q <= queue_write_q + 1'b1;
      if (queue_pop)
        queue_read_q <= queue_read_q + 1'b1;
      queue_count_q <= queue_count_q + (QUEUE_PTR_W + 1)'(context_valid) - (QUEUE_PTR_W + 1)'(queue_pop);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [PAGE_W-1:0] page_q;
    logic [LINK_W-1:0] entry_q;

    rfe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (context_valid && (queue_write_q == QUEUE_PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      page_q  <= context_page;
      entry_q <= context_entry;
    end

    assign queue_page[i]  = page_q;
    assign queue_entry[i] = entry_q;
  end

  assign queue_empty   = (queue_count_q == '0);
  assign head_page     = queue_page[queue_read_q];
  assign head_entry    = queue_entry[queue_read_q];
  assign context_count = queue_count_q;

  // Check the queue depth
  assert property (@(posedge clk) disable iff (!rst_n)
    !(context_valid && (queue_count_q == (QUEUE_PTR_W + 1)'(QUEUE_DEPTH)) && !queue_pop));

  // Hold back a read, or a free without one, while a write to its page is still queued
  logic       gather_hazard;
  logic [1:0] release_hazard;

  always_comb begin
    gather_hazard = context_valid && (context_page == gather_page);
    for (int i = 0; i < QUEUE_DEPTH; i++)
      gather_hazard = gather_hazard | (queue_valid_q[i] && (queue_page[i] == gather_page));
    for (int m = 0; m < 2; m++) begin
      release_hazard[m] = context_valid && (context_page == release_page[m]);
      for (int i = 0; i < QUEUE_DEPTH; i++)
        release_hazard[m] = release_hazard[m] | (queue_valid_q[i] && (queue_page[i] == release_page[m]));
    end
  end

  // Arbitrate each macro: page writer, queued write, gather read, release read. A release free
  // without a read needs no macro cycle, only a cycle in which no read data returns.
  logic [1:0] writer_hit;
  logic [1:0] queue_hit;
  logic [1:0] read_open;
  logic [1:0] gather_hit;
  logic [1:0] release_hit;
  logic [1:0] release_take;
  logic [1:0] release_skip_take;
  logic [1:0] release_sram_q;

  // A gather read goes ahead of a queued write while the queue holds one entry, so that the first link
  // of a job is not held up by the writes of the update that completed it
  logic [1:0] gather_first;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      writer_hit[m]        = writer_valid && (writer_page[SLOT_W] == m[0]);
      gather_first[m]      = gather_valid && !gather_hazard && (gather_page[SLOT_W] == m[0]) &&
                             (queue_count_q <= (QUEUE_PTR_W + 1)'(1));
      queue_hit[m]         = !queue_empty && (head_page[SLOT_W] == m[0]) && !writer_hit[m] && !gather_first[m];
      read_open[m]         = !writer_hit[m] && !queue_hit[m];
      gather_hit[m]        = gather_valid && !gather_hazard && (gather_page[SLOT_W] == m[0]) && read_open[m] &&
                             !(release_urgent && release_valid[m] && !release_skip[m] && !release_hazard[m]);
      release_ready[m]     = rst_n && !release_hazard[m]
                             && (release_skip[m] ? !release_sram_q[m] : (read_open[m] && !gather_hit[m]));
      release_take[m]      = release_valid[m] && release_ready[m];
      release_hit[m]       = release_take[m] && !release_skip[m];
      release_skip_take[m] = release_take[m] && release_skip[m];
    end
  end

  assign queue_pop    = |queue_hit;
  assign gather_ready = rst_n && !gather_hazard && read_open[gather_page[SLOT_W]] &&
                        !(release_urgent && release_valid[gather_page[SLOT_W]] && !release_skip[gather_page[SLOT_W]] &&
                          !release_hazard[gather_page[SLOT_W]]);

  // Macro port registers
  logic [1:0]             enable_q;
  logic [1:0]             write_q;
  logic [1:0][7:0]        address_q;
  logic [1:0][LINK_W-1:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q  <= '0;
    end else begin
      enable_q <= writer_hit | queue_hit | gather_hit | release_hit;
      write_q  <= writer_hit | queue_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (writer_hit[m])
        address_q[m] <= {writer_page[PAGE_W-1:SLOT_W+1], writer_page[SLOT_W-1:0]};
      else if (queue_hit[m])
        address_q[m] <= {head_page[PAGE_W-1:SLOT_W+1], head_page[SLOT_W-1:0]};
      else if (gather_hit[m])
        address_q[m] <= {gather_page[PAGE_W-1:SLOT_W+1], gather_page[SLOT_W-1:0]};
      else
        address_q[m] <= {release_page[m][PAGE_W-1:SLOT_W+1], release_page[m][SLOT_W-1:0]};
      write_data_q[m] <= writer_hit[m] ? writer_entry : head_entry;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_port
    assign ram_enable[m]     = enable_q[m];
    assign ram_write[m]      = write_q[m];
    assign ram_address[m]    = address_q[m];
    assign ram_write_data[m] = {{(32 - LINK_W){1'b0}}, write_data_q[m]};
  end

  // Track reads through the macro
  logic              gather_issue_q;
  logic              gather_macro_q;
  logic              gather_sram_q;
  logic              gather_sram_macro_q;
  logic [1:0]             release_issue_q;
  logic [1:0][TAG_W-1:0]  release_issue_tag_q;
  logic [1:0][TAG_W-1:0]  release_sram_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_issue_q     <= 1'b0;
      gather_sram_q      <= 1'b0;
      gather_data_valid  <= 1'b0;
      release_issue_q    <= '0;
      release_sram_q     <= '0;
      release_data_valid <= '0;
    end else begin
      gather_issue_q     <= |gather_hit;
      gather_sram_q      <= gather_issue_q;
      gather_data_valid  <= gather_sram_q;
      release_issue_q    <= release_hit;
      release_sram_q     <= release_issue_q;
      release_data_valid <= release_sram_q | release_skip_take;
    end
  end

  always_ff @(posedge clk) begin
    gather_macro_q       <= gather_page[SLOT_W];
    gather_sram_macro_q  <= gather_macro_q;
    release_issue_tag_q  <= release_tag;
    release_sram_tag_q   <= release_issue_tag_q;
  end

  // Register the macro outputs
  logic gather_data_clk;

  rfe_clock_gate u_gather_data_gate (
    .clk         (clk),
    .enable      (gather_sram_q),
    .test_enable (scan_en),
    .gated_clk   (gather_data_clk)
  );

  always_ff @(posedge gather_data_clk)
    gather_data <= ram_read_data[gather_sram_macro_q][LINK_W-1:0];

  // Return a free without a read at once, in a cycle without read data, and end its walk
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      release_data_next[m] <= ram_read_data[m][LINK_W-1:LINK_W-PAGE_W];
      release_data_last[m] <= release_skip_take[m] || ram_read_data[m][0];
      release_data_tag[m]  <= release_skip_take[m] ? release_tag[m] : release_sram_tag_q[m];
    end
  end

endmodule
