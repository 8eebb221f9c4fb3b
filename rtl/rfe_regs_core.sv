// Register core side

module rfe_regs_core
  import rfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [23:0] request_data,
  input  logic [2:0]  request_strobe,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        core_in_reset,

  output logic [10:0] mtu,
  output logic [23:0] timeout_tick,
  output logic [3:0]  age_limit,
  output logic        accept_zero_v6_checksum,
  input  rfe_events_t ingress_events,
  input  rfe_events_t key_events,
  input  rfe_events_t update_events,
  input  rfe_events_t gather_events,
  input  logic [9:0]  free_pages,
  input  logic [8:0]  contexts_in_use
);

  localparam int NUM_COUNTERS  = 17;
  localparam int DROPS_COUNTER = 4;
  localparam int NUM_DROP_BITS = 12;

  localparam logic [31:0] ID_VALUE           = 32'h5246_4501;
  localparam logic [23:0] TIMEOUT_TICK_RESET = 24'd1_350_000;
  localparam logic [3:0]  AGE_LIMIT_RESET    = 4'd8;
  localparam logic [10:0] MTU_RESET          = 11'd1500;

  localparam logic [9:0] ADDR_ID              = 10'h000;
  localparam logic [9:0] ADDR_CONTROL         = 10'h001;
  localparam logic [9:0] ADDR_TIMEOUT_TICK    = 10'h002;
  localparam logic [9:0] ADDR_AGE_LIMIT       = 10'h003;
  localparam logic [9:0] ADDR_MTU             = 10'h004;
  localparam logic [9:0] ADDR_FREE_PAGES      = 10'h005;
  localparam logic [9:0] ADDR_CONTEXTS_IN_USE = 10'h006;
  localparam logic [9:0] ADDR_COUNTERS        = 10'h040;

  // Stretch the core reset for the control side
  // A reset of one clk cycle would fall between two ctrl_clk edges, so the
  // flag stays up one cycle longer and requests wait until it falls. The
  // control side sees both registers, the reset itself without delay.
  logic reset_delay_q;
  logic core_in_reset_q;
  logic core_active;

  always_ff @(posedge clk) begin
    reset_delay_q   <= !rst_n;
    core_in_reset_q <= !rst_n || reset_delay_q;
  end

  assign core_in_reset = !rst_n || core_in_reset_q;
  assign core_active   = rst_n && !core_in_reset_q;

  // Take a request once
  logic acknowledge_q;
  logic access;
  logic write_access;

  assign access       = request && !acknowledge_q && core_active;
  assign write_access = access && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge_q <= 1'b0;
    else if (access)
      acknowledge_q <= 1'b1;
    else if (!request)
      acknowledge_q <= 1'b0;
  end

  assign acknowledge = acknowledge_q;

  // Merge the written bytes
  logic [23:0] write_mask;
  logic        control_q;
  logic [23:0] timeout_tick_q;
  logic [3:0]  age_limit_q;
  logic [10:0] mtu_q;
  logic        control_write;
  logic [23:0] timeout_tick_write;
  logic [3:0]  age_limit_write;
  logic [10:0] mtu_write;

  always_comb begin
    for (int b = 0; b < 3; b++)
      write_mask[8*b +: 8] = {8{request_strobe[b]}};
  end

  assign control_write      = write_mask[0] ? request_data[0] : control_q;
  assign timeout_tick_write = (timeout_tick_q & ~write_mask) | (request_data & write_mask);
  assign age_limit_write    = (age_limit_q & ~write_mask[3:0]) | (request_data[3:0] & write_mask[3:0]);
  assign mtu_write          = (mtu_q & ~write_mask[10:0]) | (request_data[10:0] & write_mask[10:0]);

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q      <= 1'b0;
      timeout_tick_q <= TIMEOUT_TICK_RESET;
      age_limit_q    <= AGE_LIMIT_RESET;
      mtu_q          <= MTU_RESET;
    end else if (write_access) begin
      if (request_address == ADDR_CONTROL)
        control_q <= control_write;
      if (request_address == ADDR_TIMEOUT_TICK)
        timeout_tick_q <= timeout_tick_write;
      if (request_address == ADDR_AGE_LIMIT)
        age_limit_q <= age_limit_write;
      if (request_address == ADDR_MTU)
        mtu_q <= mtu_write;
    end
  end

  assign accept_zero_v6_checksum = control_q;
  assign timeout_tick            = timeout_tick_q;
  assign age_limit               = age_limit_q;
  assign mtu                     = mtu_q;

  // Register the status inputs
  logic [9:0] free_pages_q;
  logic [8:0] contexts_in_use_q;

  always_ff @(posedge clk) begin
    free_pages_q      <= free_pages;
    contexts_in_use_q <= contexts_in_use;
  end

  // Register the event inputs
  rfe_events_t [3:0] events_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q[0] <= ingress_events;
      events_q[1] <= key_events;
      events_q[2] <= update_events;
      events_q[3] <= gather_events;
    end
  end

  // Count the events of each counter
  // Counter i below DROPS takes event bit 15 - i and counter i above it takes
  // bit 16 - i, because the register map follows the order of the event struct.
  logic [NUM_COUNTERS-1:0][2:0] increment_d;
  logic [NUM_COUNTERS-1:0][2:0] increment_q;
  logic [3:0][3:0]              drop_part_d;
  logic [3:0][3:0]              drop_part_q;

  always_comb begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      increment_d[i] = '0;
      if (i != DROPS_COUNTER) begin
        for (int s = 0; s < 4; s++)
          increment_d[i] = increment_d[i] + 3'(events_q[s][(i < DROPS_COUNTER) ? 15 - i : 16 - i]);
      end
    end
    for (int s = 0; s < 4; s++) begin
      drop_part_d[s] = '0;
      for (int b = 0; b < NUM_DROP_BITS; b++)
        drop_part_d[s] = drop_part_d[s] + 4'(events_q[s][b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
      drop_part_q <= '0;
    end else begin
      increment_q <= increment_d;
      drop_part_q <= drop_part_d;
    end
  end

  // Advance the counters
  // A read in the cycle of an increment returns the value before it.
  logic [NUM_COUNTERS-1:0][31:0] counter_q;
  logic [5:0]                    drops_increment;

  assign drops_increment = 6'(drop_part_q[0]) + 6'(drop_part_q[1]) + 6'(drop_part_q[2]) + 6'(drop_part_q[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_q <= '0;
    end else begin
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        if (i == DROPS_COUNTER)
          counter_q[i] <= counter_q[i] + 32'(drops_increment);
        else
          counter_q[i] <= counter_q[i] + 32'(increment_q[i]);
      end
    end
  end

  // Select the read data
  logic [31:0] read_value;
  logic [31:0] read_data_q;

  always_comb begin
    read_value = '0;
    case (request_address)
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_CONTROL:         read_value = {31'b0, control_q};
      ADDR_TIMEOUT_TICK:    read_value = {8'b0, timeout_tick_q};
      ADDR_AGE_LIMIT:       read_value = {28'b0, age_limit_q};
      ADDR_MTU:             read_value = {21'b0, mtu_q};
      ADDR_FREE_PAGES:      read_value = {22'b0, free_pages_q};
      ADDR_CONTEXTS_IN_USE: read_value = {23'b0, contexts_in_use_q};
      default: begin
        for (int i = 0; i < NUM_COUNTERS; i++) begin
          if (request_address == ADDR_COUNTERS + 10'(i))
            read_value = counter_q[i];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access)
      read_data_q <= read_value;
  end

  assign read_data = read_data_q;

endmodule
