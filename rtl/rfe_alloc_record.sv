// Fragment record memory port

module rfe_alloc_record
  import rfe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          write_valid,
  input  logic [10:0]   write_address,
  input  record_t       write_data,

  input  logic          read_valid,
  output logic          read_ready,
  input  logic [10:0]   read_address,
  output logic          read_data_valid,
  output record_t       read_data,

  input  logic             hint_valid,
  input  logic [CTX_W-1:0] hint_context,
  output logic             hint_pending,
  output logic [CTX_W-1:0] hint_pending_context,
  output logic             hint_data_valid,
  output logic [10:0]      hint_data_address,

  output logic          ram_enable,
  output logic          ram_write,
  output logic [10:0]   ram_address,
  output logic [38:0]   ram_write_data,
  input  logic [38:0]   ram_read_data
);

  // A write waits in the holding register only when it meets a read, and a held write goes
  // before any read, so one entry is enough and a read never passes an earlier write.

  logic          hold_valid_q;
  logic [10:0]   hold_address_q;
  record_t       hold_data_q;
  logic          hold_load;
  logic          hold_clk;
  logic          read_take;
  logic          hold_write;
  logic          direct_write;

  assign read_ready   = rst_n && !hold_valid_q;
  assign read_take    = read_valid && read_ready;
  assign hold_write   = hold_valid_q;
  assign direct_write = write_valid && !hold_valid_q && !read_take;
  assign hold_load    = write_valid && !direct_write;

  // Hinted contexts: read their slots in order in cycles that the writes and the gather's reads leave
  // free. A write to the context ends the reads at its slot, because slots fill in arrival order and
  // the gather takes that record from the write itself.
  logic             scan_valid;
  logic [CTX_W-1:0] scan_context;
  logic [3:0]       scan_slot;
  logic [3:0]       scan_end;
  logic             next_valid;
  logic [CTX_W-1:0] next_context;
  logic [3:0]       next_end;
  logic             hint_take;
  logic             scan_done;
  logic             scan_written;
  logic             next_written;
  logic             hint_new;
  logic             hint_direct;
  logic             hint_read;

  // Read slot 0 of a hinted context in the cycle of the hint when no scan is on and the port is free,
  // so that the records of a datagram that completes soon after are in the gather a cycle earlier
  assign hint_take    = scan_valid && !hold_valid_q && !write_valid && !read_valid;
  assign hint_direct  = hint_new && !scan_valid && !next_valid && !hold_valid_q && !write_valid && !read_valid;
  assign hint_read    = hint_take || hint_direct;
  assign scan_done    = hint_take && (scan_slot + 4'd1 >= scan_end);
  assign scan_written = write_valid && (write_address[10:3] == scan_context);
  assign next_written = write_valid && (write_address[10:3] == next_context);
  assign hint_new     = hint_valid && !(scan_valid && (scan_context == hint_context)) &&
                        !(next_valid && (next_context == hint_context));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      // Start the waiting context, or a new one when none waits
      if (!scan_valid || scan_done || (scan_written && ({1'b0, write_address[2:0]} <= scan_slot))) begin
        if (next_valid) begin
          scan_valid   <= (next_end != 4'd0) && !(next_written && (write_address[2:0] == 3'd0));
          scan_context <= next_context;
          scan_slot    <= '0;
          scan_end     <= next_written ? {1'b0, write_address[2:0]} : next_end;
          next_valid   <= hint_new;
          next_context <= hint_context;
          next_end     <= 4'd8;
        end else begin
          scan_valid   <= hint_new;
          scan_context <= hint_context;
          scan_slot    <= hint_direct ? 4'd1 : 4'd0;
          scan_end     <= 4'd8;
        end
      end else begin
        if (hint_take) begin
          scan_slot <= scan_slot + 4'd1;
        end
        if (scan_written) begin
          scan_end <= {1'b0, write_address[2:0]};
        end
        if (hint_new) begin
          next_valid   <= 1'b1;
          next_context <= hint_context;
          next_end     <= 4'd8;
        end else if (next_written) begin
          next_end <= {1'b0, write_address[2:0]};
        end
      end
    end
  end

  // Holding register
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid_q <= 1'b0;
    else
      hold_valid_q <= hold_load;
  end

  rfe_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address_q <= write_address;
    hold_data_q    <= write_data;
  end

  // Macro port register
  logic          enable_q;
  logic          write_q;
  logic [10:0]   address_q;
  record_t       write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= hold_write || direct_write || read_take || hint_read;
      write_q  <= hold_write || direct_write;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_write)
      address_q <= hold_address_q;
    else if (direct_write)
      address_q <= write_address;
    else if (read_take)
      address_q <= read_address;
    else if (hint_direct)
      address_q <= {hint_context, 3'd0};
    else
      address_q <= {scan_context, scan_slot[2:0]};
    write_data_q <= hold_write ? hold_data_q : write_data;
  end

  assign ram_enable     = enable_q;
  assign ram_write      = write_q;
  assign ram_address    = address_q;
  assign ram_write_data = write_data_q;

  // Register the macro output
  logic read_issue_q;
  logic read_sram_q;
  logic hint_issue_q;
  logic hint_sram_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue_q    <= 1'b0;
      read_sram_q     <= 1'b0;
      read_data_valid <= 1'b0;
      hint_issue_q    <= 1'b0;
      hint_sram_q     <= 1'b0;
      hint_data_valid <= 1'b0;
    end else begin
      read_issue_q    <= read_take;
      read_sram_q     <= read_issue_q;
      read_data_valid <= read_sram_q;
      hint_issue_q    <= hint_read;
      hint_sram_q     <= hint_issue_q;
      hint_data_valid <= hint_sram_q;
    end
  end

  // Tell the gather which context has hinted reads still to come, one cycle late, so that the flag
  // drops in the cycle after the last read's data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_pending <= 1'b0;
    end else begin
      hint_pending <= scan_valid || hint_direct || hint_issue_q || hint_sram_q;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      hint_pending_context <= scan_context;
    end else if (hint_direct) begin
      hint_pending_context <= hint_context;
    end else if (hint_issue_q) begin
      hint_pending_context <= hint_issue_address[10:3];
    end else begin
      hint_pending_context <= hint_sram_address[10:3];
    end
  end

  // Follow each hinted read's address to its data
  logic [10:0] hint_issue_address;
  logic [10:0] hint_sram_address;

  always_ff @(posedge clk) begin
    hint_issue_address <= hint_direct ? {hint_context, 3'd0} : {scan_context, scan_slot[2:0]};
    hint_sram_address  <= hint_issue_address;
    hint_data_address  <= hint_sram_address;
  end

  logic read_data_clk;

  rfe_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_sram_q || hint_sram_q),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk)
    read_data <= ram_read_data;

endmodule
