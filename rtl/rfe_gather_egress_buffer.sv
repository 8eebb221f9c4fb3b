// Gather egress buffer

module rfe_gather_egress_buffer
  import rfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              beat_valid,
  input  logic [BEAT_W-1:0] beat_data,

  input  logic [1:0]        pop,
  output logic [2:0]        window_count,
  output logic              window_direct,
  output logic [BEAT_W-1:0] window_0,
  output logic [BEAT_W-1:0] window_1
);

  localparam int WINDOW_DEPTH = 6;

  // Beat slots of the 128-beat queue
  logic [6:0] write_slot;
  logic [6:0] read_slot;
  logic [7:0] queued;
  logic [7:0] readable;

  // Holding register for a write that met a read
  logic              hold_valid;
  logic [6:0]        hold_slot;
  logic [BEAT_W-1:0] hold_data;

  // Macro inputs, straight from registers
  logic [1:0]        ram_enable;
  logic [1:0]        ram_write;
  logic [1:0][5:0]   ram_address;
  logic [BEAT_W-1:0] ram_write_data;
  logic [1:0][BEAT_W-1:0] ram_read_data;

  // Reads in flight
  logic              read_stage_1;
  logic              read_stage_2;
  logic              read_macro_1;
  logic              read_macro_2;

  // Window of beats for the framer, a ring read from its oldest entry
  logic [WINDOW_DEPTH-1:0][BEAT_W-1:0] window;
  logic [2:0]                          window_read;
  logic [WINDOW_DEPTH-1:0]             select_0;
  logic [WINDOW_DEPTH-1:0]             select_1;

  // Select the two oldest entries by one-hot pointers
  logic [BEAT_W-1:0] oldest_0;
  logic [BEAT_W-1:0] oldest_1;

  assign select_1 = {select_0[WINDOW_DEPTH-2:0], select_0[WINDOW_DEPTH-1]};

  always_comb begin
    oldest_0 = '0;
    oldest_1 = '0;
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      oldest_0 = oldest_0 | (select_0[k] ? window[k] : '0);
      oldest_1 = oldest_1 | (select_1[k] ? window[k] : '0);
    end
  end

  // Offer a bypassed beat to the framer in the cycle it arrives, behind the beats in the window. The
  // test leaves out this cycle's pop, because the framer decides the pop from it. A window below its
  // depth takes the beat whatever the pop.
  assign window_direct = beat_valid && (queued == 8'd0) && !read_stage_1 && !read_stage_2 &&
                         (window_count < 3'(WINDOW_DEPTH));
  assign window_0      = (window_count == 3'd0) ? beat_data : oldest_0;
  assign window_1      = (window_count == 3'd1) ? beat_data : oldest_1;

  rfe_sram_64x256 u_egress_ram_0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[0])
  );

  rfe_sram_64x256 u_egress_ram_1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[1])
  );

  // Space in the window after this cycle's pop
  logic [2:0] window_after_pop;
  logic [2:0] in_flight;
  logic [3:0] window_claimed;

  assign window_after_pop = window_count - {1'b0, pop};
  assign in_flight        = {2'b00, read_stage_1} + {2'b00, read_stage_2};
  // Count the window before this cycle's pop, which keeps the framer off the read decision; the
  // sixth entry makes up for the beat that a pop would have freed
  assign window_claimed   = {1'b0, window_count} + {1'b0, in_flight};

  // Reads take their macro first
  logic read_go;
  logic bypass;
  logic enter;

  assign read_go = (readable != 8'd0) && (window_claimed < 4'(WINDOW_DEPTH)) &&
                   !(hold_valid && (hold_slot[0] == read_slot[0]));
  assign bypass  = beat_valid && (queued == 8'd0) && !read_stage_1 && !read_stage_2 &&
                   (window_after_pop != 3'(WINDOW_DEPTH));
  assign enter   = beat_valid && !bypass;

  // Oldest pending write
  logic              write_valid;
  logic [6:0]        write_target;
  logic [BEAT_W-1:0] write_beat;
  logic              write_go;

  assign write_valid  = hold_valid || enter;
  assign write_target = hold_valid ? hold_slot : write_slot;
  assign write_beat   = hold_valid ? hold_data : beat_data;
  assign write_go     = write_valid && !(read_go && (write_target[0] == read_slot[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot   <= '0;
      read_slot    <= '0;
      queued       <= '0;
      readable     <= '0;
      hold_valid   <= 1'b0;
      ram_enable   <= '0;
      ram_write    <= '0;
      read_stage_1 <= 1'b0;
      read_stage_2 <= 1'b0;
    end else begin
      if (enter) begin
        write_slot <= write_slot + 7'd1;
      end
      if (read_go) begin
        read_slot <= read_slot + 7'd1;
      end
      queued   <= queued + {7'd0, enter} - {7'd0, read_go};
      readable <= readable + {7'd0, write_go} - {7'd0, read_go};

      if (hold_valid) begin
        hold_valid <= !write_go || enter;
      end else begin
        hold_valid <= enter && !write_go;
      end

      for (int m = 0; m < 2; m++) begin
        ram_enable[m] <= (read_go && (read_slot[0] == 1'(m))) || (write_go && (write_target[0] == 1'(m)));
        ram_write[m]  <= write_go && (write_target[0] == 1'(m));
      end

      read_stage_1 <= read_go;
      read_stage_2 <= read_stage_1;
      read_macro_1 <= read_slot[0];
      read_macro_2 <= read_macro_1;
    end
  end

  // Macro addresses and data
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_go && (write_target[0] == 1'(m))) begin
        ram_address[m] <= write_target[6:1];
      end else begin
        ram_address[m] <= read_slot[6:1];
      end
    end
    if (write_go) begin
      ram_write_data <= write_beat;
    end
    if (hold_valid ? (write_go && enter) : (enter && !write_go)) begin
      hold_slot <= write_slot;
      hold_data <= beat_data;
    end
  end

  // Window fill from the macros or the bypass
  logic              load;
  logic [BEAT_W-1:0] load_data;

  assign load          = read_stage_2 || bypass;
  assign load_data     = read_stage_2 ? ram_read_data[read_macro_2] : beat_data;

  logic [3:0] read_moved;

  logic [2:0] read_after;

  assign read_moved = {1'b0, window_read} + {2'b00, pop};
  assign read_after = (read_moved >= 4'(WINDOW_DEPTH)) ? 3'(read_moved - 4'(WINDOW_DEPTH)) : read_moved[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
      window_read  <= '0;
      select_0     <= WINDOW_DEPTH'(1);
    end else begin
      window_count <= window_after_pop + {2'b00, load};
      window_read  <= read_after;
      if (pop == 2'd1) begin
        select_0 <= {select_0[WINDOW_DEPTH-2:0], select_0[WINDOW_DEPTH-1]};
      end else if (pop == 2'd2) begin
        select_0 <= {select_0[WINDOW_DEPTH-3:0], select_0[WINDOW_DEPTH-1:WINDOW_DEPTH-2]};
      end
    end
  end

  // Write each entry through its own clock gate, at the ring position after the last beat
  logic [3:0] write_sum;
  logic [2:0] window_write;

  assign write_sum    = {1'b0, window_read} + {1'b0, window_count};
  assign window_write = (write_sum >= 4'(WINDOW_DEPTH)) ? 3'(write_sum - 4'(WINDOW_DEPTH)) : write_sum[2:0];

  for (genvar k = 0; k < WINDOW_DEPTH; k++) begin : g_window
    logic              entry_clk;
    logic [BEAT_W-1:0] entry;

    rfe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load && (window_write == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= load_data;
    end

    assign window[k] = entry;
  end

  // The read rule leaves at most one write waiting
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(hold_valid && !write_go && enter)) else $error("gather egress holding register overrun");
      assert (queued <= 8'd128) else $error("gather egress buffer overrun");
    end
  end

endmodule
