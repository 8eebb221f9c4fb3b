// Register front end

module rfe_regs_front (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,

  // No register has bits above 23 and byte lanes are chosen by wstrb, so the
  // top data byte and the low address bits are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [23:0] request_data,
  output logic [2:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        core_in_reset,
  input  logic        core_reset_coming
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT_ACK,
    RESPOND
  } front_state_t;

  front_state_t state_q;
  logic         awready_q;
  logic         wready_q;
  logic         arready_q;
  logic         bvalid_q;
  logic         rvalid_q;
  logic [1:0]   bresp_q;
  logic [1:0]   rresp_q;
  logic [31:0]  rdata_q;
  logic         request_q;
  logic         write_q;
  logic [9:0]   address_q;
  logic [23:0]  data_q;
  logic [2:0]   strobe_q;

  // Access sequence
  // acknowledge, core_in_reset and core_reset_coming are clk registers sampled
  // directly; the clocks are related, so these paths are timed and need no
  // synchronizer. IDLE raises no ready once the core reset is a cycle away,
  // because the handshake would come at the next control edge, inside the reset.
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      state_q   <= IDLE;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
      bresp_q   <= RESP_OKAY;
      rresp_q   <= RESP_OKAY;
      request_q <= 1'b0;
      write_q   <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (!core_in_reset && !core_reset_coming && !acknowledge) begin
            if (s_axil_awvalid && s_axil_wvalid) begin
              awready_q <= 1'b1;
              wready_q  <= 1'b1;
              state_q   <= TAKE_WRITE;
            end else if (s_axil_arvalid) begin
              arready_q <= 1'b1;
              state_q   <= TAKE_READ;
            end
          end
        end

        TAKE_WRITE: begin
          awready_q <= 1'b0;
          wready_q  <= 1'b0;
          write_q   <= 1'b1;
          if (core_in_reset) begin
            bvalid_q <= 1'b1;
            bresp_q  <= RESP_SLVERR;
            state_q  <= RESPOND;
          end else begin
            request_q <= 1'b1;
            state_q   <= WAIT_ACK;
          end
        end

        TAKE_READ: begin
          arready_q <= 1'b0;
          write_q   <= 1'b0;
          if (core_in_reset) begin
            rvalid_q <= 1'b1;
            rresp_q  <= RESP_SLVERR;
            state_q  <= RESPOND;
          end else begin
            request_q <= 1'b1;
            state_q   <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (core_in_reset || acknowledge) begin
            request_q <= 1'b0;
            bvalid_q  <= write_q;
            rvalid_q  <= !write_q;
            bresp_q   <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
            rresp_q   <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
            state_q   <= RESPOND;
          end
        end

        RESPOND: begin
          if ((bvalid_q && s_axil_bready) || (rvalid_q && s_axil_rready)) begin
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            state_q  <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Capture the access
  always_ff @(posedge ctrl_clk) begin
    if (state_q == TAKE_WRITE) begin
      address_q <= s_axil_awaddr[11:2];
      data_q    <= s_axil_wdata[23:0];
      strobe_q  <= s_axil_wstrb[2:0];
    end else if (state_q == TAKE_READ) begin
      address_q <= s_axil_araddr[11:2];
    end
  end

  // Read data, zero for a cut access
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      rdata_q <= '0;
    end else if (state_q == TAKE_READ && core_in_reset) begin
      rdata_q <= '0;
    end else if (state_q == WAIT_ACK && !write_q) begin
      if (core_in_reset)
        rdata_q <= '0;
      else if (acknowledge)
        rdata_q <= read_data;
    end
  end

  assign s_axil_awready  = awready_q;
  assign s_axil_wready   = wready_q;
  assign s_axil_arready  = arready_q;
  assign s_axil_bvalid   = bvalid_q;
  assign s_axil_bresp    = bresp_q;
  assign s_axil_rvalid   = rvalid_q;
  assign s_axil_rresp    = rresp_q;
  assign s_axil_rdata    = rdata_q;
  assign request         = request_q;
  assign request_write   = write_q;
  assign request_address = address_q;
  assign request_data    = data_q;
  assign request_strobe  = strobe_q;

endmodule
