// Banked page buffer

module rfe_pagebuf
  import rfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       write_valid,
  input  logic [BANK_W-1:0]          write_bank,
  input  logic [ROW_ADDR_W-1:0]      write_row,
  input  logic [BEAT_W-1:0]          write_data,

  input  logic [1:0]                 read_valid,
  output logic [1:0]                 read_ready,
  input  logic [1:0][BANK_W-1:0]     read_bank,
  input  logic [1:0][ROW_ADDR_W-1:0] read_row,
  input  logic [1:0][3:0]            read_tag,
  output logic [1:0]                 read_data_valid,
  output logic [1:0][BEAT_W-1:0]     read_data,
  output logic [1:0][3:0]            read_data_tag
);

  // A read accepted in cycle t returns its data and tag in cycle t + 5, after the bank channel
  // register, the SRAM, the bank output register, the group select and the port select.

  // A write accepted in cycle t passes the trunk register of its bank group and takes the bank
  // channel in cycle t + 1, so a read of that bank is refused in t + 1 and not in t. A read of the
  // row written in the same cycle would return the old data. The page writer never does that,
  // because a row is read only after its fragment's pages event, and the check below holds it.

  localparam int NUM_GROUPS = (NUM_BANKS + 3) / 4;

  // The wide registers hold the complement of their data. Every library flop has only an
  // inverted output, so this saves an inverter a bit in front of the macro pins and the ports.

  // Central copy of the write stage for the conflict rule
  logic              stage_write_valid_q;
  logic [BANK_W-1:0] stage_write_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_write_valid_q <= 1'b0;
    else
      stage_write_valid_q <= write_valid;
  end

  always_ff @(posedge clk)
    stage_write_bank_q <= write_bank;

  // Apply the conflict rule
  logic write_meets_read_0;
  logic write_meets_read_1;
  logic port_0_meets_port_1;

  assign write_meets_read_0  = stage_write_valid_q && (stage_write_bank_q == read_bank[0]);
  assign write_meets_read_1  = stage_write_valid_q && (stage_write_bank_q == read_bank[1]);
  assign port_0_meets_port_1 = read_valid[0] && (read_bank[0] == read_bank[1]);

  assign read_ready[0] = rst_n && !write_meets_read_0;
  assign read_ready[1] = rst_n && !write_meets_read_1 && !port_0_meets_port_1;

  logic [1:0] read_take;

  assign read_take = read_valid & read_ready;

  // Check that no read meets the write of its own row
  for (genvar p = 0; p < 2; p++) begin : g_order_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(read_take[p] && write_valid && write_bank == read_bank[p] && write_row == read_row[p]));
  end

  // Port pipelines
  logic [1:0]             stage_1_valid_q;
  logic [1:0][3:0]        stage_1_tag_q;
  logic [1:0][BANK_W-1:0] stage_1_bank_q;
  logic [1:0]             stage_2_valid_q;
  logic [1:0][3:0]        stage_2_tag_q;
  logic [1:0][BANK_W-1:0] stage_2_bank_q;
  logic [1:0]             stage_3_valid_q;
  logic [1:0][3:0]        stage_3_tag_q;
  logic [1:0][NUM_GROUPS-1:0][3:0] stage_3_select_q;
  logic [1:0]             stage_4_valid_q;
  logic [1:0][3:0]        stage_4_tag_q;
  logic [1:0]             stage_5_valid_q;
  logic [1:0][3:0]        stage_5_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1_valid_q <= '0;
      stage_2_valid_q <= '0;
      stage_3_valid_q <= '0;
      stage_4_valid_q <= '0;
      stage_5_valid_q <= '0;
    end else begin
      stage_1_valid_q <= read_take;
      stage_2_valid_q <= stage_1_valid_q;
      stage_3_valid_q <= stage_2_valid_q;
      stage_4_valid_q <= stage_3_valid_q;
      stage_5_valid_q <= stage_4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage_1_tag_q  <= read_tag;
    stage_1_bank_q <= read_bank;
    stage_2_tag_q  <= stage_1_tag_q;
    stage_2_bank_q <= stage_1_bank_q;
    stage_3_tag_q  <= stage_2_tag_q;
    stage_4_tag_q  <= stage_3_tag_q;
    stage_5_tag_q  <= stage_4_tag_q;
  end

  // Decode the bank selects one stage early
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        for (int k = 0; k < 4; k++)
          stage_3_select_q[p][g][k] <= stage_2_bank_q[p] == BANK_W'(4 * g + k);
      end
    end
  end

  assign read_data_valid = stage_5_valid_q;
  assign read_data_tag   = stage_5_tag_q;

  // Write trunk
  // Each group of four banks takes its own copy of the write request, placed beside its
  // channels, so that no bank channel register is fed across the band.
  logic [NUM_GROUPS-1:0]                   trunk_valid_q;
  logic [NUM_GROUPS-1:0][1:0]              trunk_bank_q;
  logic [NUM_GROUPS-1:0][ROW_ADDR_W-1:0]   trunk_row_q;
  logic [NUM_GROUPS-1:0][BEAT_W-1:0]       trunk_data_n_q;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_trunk
    logic group_write;
    logic trunk_clk;

    assign group_write = write_valid && (write_bank[BANK_W-1:2] == g[BANK_W-3:0]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        trunk_valid_q[g] <= 1'b0;
      else
        trunk_valid_q[g] <= group_write;
    end

    always_ff @(posedge clk) begin
      trunk_bank_q[g] <= write_bank[1:0];
      trunk_row_q[g]  <= write_row;
    end

    rfe_clock_gate u_trunk_gate (
      .clk         (clk),
      .enable      (group_write),
      .test_enable (scan_en),
      .gated_clk   (trunk_clk)
    );

    always_ff @(posedge trunk_clk)
      trunk_data_n_q[g] <= ~write_data;
  end

  // Bank channels
  logic [4*NUM_GROUPS-1:0][BEAT_W-1:0] bank_data;

  for (genvar b = NUM_BANKS; b < 4 * NUM_GROUPS; b++) begin : g_unused
    assign bank_data[b] = '0;
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    localparam int GROUP = b / 4;

    logic                  write_hit;
    logic                  read_0_hit;
    logic                  read_1_hit;
    logic                  enable_q;
    logic                  write_q;
    logic [ROW_ADDR_W-1:0] address_n_q;
    logic                  sram_read_q;
    logic                  write_clk;
    logic                  data_clk;
    logic [BEAT_W-1:0]     write_data_n_q;
    logic [BEAT_W-1:0]     sram_data;
    logic [BEAT_W-1:0]     data_q;

    // Take the requests without read_ready
    // A refused read meets the trunk write of this bank or port 0, which take the channel
    // anyway, so the channel needs only the request and no long ready path.
    assign write_hit  = trunk_valid_q[GROUP] && (trunk_bank_q[GROUP] == 2'(b % 4));
    assign read_0_hit = read_valid[0] && (read_bank[0] == BANK_W'(b));
    assign read_1_hit = read_valid[1] && (read_bank[1] == BANK_W'(b));

    // Channel registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q    <= 1'b0;
        write_q     <= 1'b0;
        sram_read_q <= 1'b0;
      end else begin
        enable_q    <= write_hit || read_0_hit || read_1_hit;
        write_q     <= write_hit;
        sram_read_q <= enable_q && !write_q;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit)
        address_n_q <= ~trunk_row_q[GROUP];
      else if (read_0_hit)
        address_n_q <= ~read_row[0];
      else
        address_n_q <= ~read_row[1];
    end

    // Write data register
    rfe_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_hit),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk)
      write_data_n_q <= trunk_data_n_q[GROUP];

    rfe_sram_256x128 u_ram_low (
      .clk        (clk),
      .enable     (enable_q),
      .write      (write_q),
      .address    (~address_n_q),
      .write_data (~write_data_n_q[127:0]),
      .read_data  (sram_data[127:0])
    );

    rfe_sram_256x128 u_ram_high (
      .clk        (clk),
      .enable     (enable_q),
      .write      (write_q),
      .address    (~address_n_q),
      .write_data (~write_data_n_q[255:128]),
      .read_data  (sram_data[255:128])
    );

    // Bank output register
    rfe_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (sram_read_q),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk)
      data_q <= sram_data;

    assign bank_data[b] = data_q;
  end

  // Read selects
  // Every group register of a port loads on each of its reads, so the groups that the read
  // leaves alone load zero and the port select is a plain OR without select lines across the band.
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [NUM_GROUPS-1:0][BEAT_W-1:0] group_data_n;
    logic                              port_clk;
    logic [BEAT_W-1:0]                 port_data;
    logic [BEAT_W-1:0]                 port_data_n_q;

    // Select among the four banks of each group
    for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
      logic              group_clk;
      logic [BEAT_W-1:0] group_data;
      logic [BEAT_W-1:0] group_data_n_q;

      always_comb begin
        group_data = '0;
        for (int k = 0; k < 4; k++)
          group_data = group_data | ({BEAT_W{stage_3_select_q[p][g][k]}} & bank_data[4 * g + k]);
      end

      rfe_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (stage_3_valid_q[p]),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk)
        group_data_n_q <= ~group_data;

      assign group_data_n[g] = group_data_n_q;
    end

    // Join the groups
    always_comb begin
      port_data = '0;
      for (int g = 0; g < NUM_GROUPS; g++)
        port_data = port_data | ~group_data_n[g];
    end

    rfe_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (stage_4_valid_q[p]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk)
      port_data_n_q <= ~port_data;

    assign read_data[p] = ~port_data_n_q;
  end

endmodule
