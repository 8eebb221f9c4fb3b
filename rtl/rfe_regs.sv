// Register block

module rfe_regs
  import rfe_pkg::*;
(
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,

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
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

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

  // Request and acknowledge between the domains
  logic        request_q;
  logic        request_write_q;
  logic [9:0]  request_address_q;
  logic [23:0] request_data_q;
  logic [2:0]  request_strobe_q;
  logic        acknowledge_q;
  logic [31:0] read_data_q;
  logic        core_in_reset_q;

  rfe_regs_front u_front (
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst_n        (ctrl_rst_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .request           (request_q),
    .request_write     (request_write_q),
    .request_address   (request_address_q),
    .request_data      (request_data_q),
    .request_strobe    (request_strobe_q),
    .acknowledge       (acknowledge_q),
    .read_data         (read_data_q),
    .core_in_reset     (core_in_reset_q),
    .core_reset_coming (!rst_early_n)
  );

  rfe_regs_core u_core (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .request                 (request_q),
    .request_write           (request_write_q),
    .request_address         (request_address_q),
    .request_data            (request_data_q),
    .request_strobe          (request_strobe_q),
    .acknowledge             (acknowledge_q),
    .read_data               (read_data_q),
    .core_in_reset           (core_in_reset_q),
    .mtu                     (mtu),
    .timeout_tick            (timeout_tick),
    .age_limit               (age_limit),
    .accept_zero_v6_checksum (accept_zero_v6_checksum),
    .ingress_events          (ingress_events),
    .key_events              (key_events),
    .update_events           (update_events),
    .gather_events           (gather_events),
    .free_pages              (free_pages),
    .contexts_in_use         (contexts_in_use)
  );

endmodule
