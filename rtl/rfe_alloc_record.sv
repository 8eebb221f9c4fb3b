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
      enable_q <= hold_write || direct_write || read_take;
      write_q  <= hold_write || direct_write;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_write)
      address_q <= hold_address_q;
    else if (direct_write)
      address_q <= write_address;
    else
      address_q <= read_address;
    write_data_q <= hold_write ? hold_data_q : write_data;
  end

  assign ram_enable     = enable_q;
  assign ram_write      = write_q;
  assign ram_address    = address_q;
  assign ram_write_data = write_data_q;

  // Register the macro output
  logic read_issue_q;
  logic read_sram_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue_q    <= 1'b0;
      read_sram_q     <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_issue_q    <= read_take;
      read_sram_q     <= read_issue_q;
      read_data_valid <= read_sram_q;
    end
  end

  logic read_data_clk;

  rfe_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_sram_q),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk)
    read_data <= ram_read_data;

endmodule
