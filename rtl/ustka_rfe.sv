// Ustka-RFE top

module ustka_rfe
  import rfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctrl_clk,
  input  logic         ctrl_rst_n,

  input  logic [255:0] rx_axis_tdata,
  input  logic [31:0]  rx_axis_tkeep,
  input  logic [15:0]  rx_axis_tuser,
  input  logic         rx_axis_tlast,
  input  logic         rx_axis_tvalid,
  output logic         rx_axis_tready,

  output logic [255:0] tx_axis_tdata,
  output logic [31:0]  tx_axis_tkeep,
  output logic [15:0]  tx_axis_tuser,
  output logic         tx_axis_tlast,
  output logic         tx_axis_tvalid,
  input  logic         tx_axis_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic core_rst_early_n;
  logic ctrl_sync_rst_n;

  rfe_reset_sync u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .rst_out_n   (core_rst_n),
    .rst_early_n (core_rst_early_n)
  );

  rfe_reset_sync u_ctrl_reset (
    .clk         (ctrl_clk),
    .rst_in_n    (ctrl_rst_n),
    .rst_out_n   (ctrl_sync_rst_n),
    .rst_early_n ()
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Ingress to context manager and allocator
  logic             key_valid;
  logic             key_ready;
  frag_key_t        key;
  logic [HDR_W-1:0] key_header;
  logic             verdict_valid;
  verdict_t         verdict;
  logic [CTX_W-1:0] verdict_ahead_context;
  logic             key_check_valid;
  logic             key_check_mismatch;
  logic             end_valid;
  frag_end_t        frag_end;
  logic             pay_valid;
  logic             pay_first;
  logic             pay_last;
  logic [5:0]       pay_bytes;
  logic [BEAT_W-1:0] pay_data;

  // Context manager and allocator
  logic [9:0]        pages_available;
  logic              reserve_valid;
  logic [6:0]        reserve_pages;
  logic              pages_valid;
  frag_pages_t       frag_pages;
  logic              link_write_valid;
  logic [PAGE_W-1:0] link_write_page;
  link_entry_t       link_write_entry;
  logic              record_write_valid;
  logic [10:0]       record_write_address;
  record_t           record_write_data;
  logic              record_hint_valid;
  logic [CTX_W-1:0]  record_hint_context;
  logic              drop_release_valid;
  logic              drop_release_ready;
  logic [PAGE_W-1:0] drop_release_head;
  logic [PAGE_W-1:0] drop_release_tail;

  // Context manager and gather
  logic              job_valid;
  logic              job_ready;
  job_t              job;
  logic              header_request;
  logic [CTX_W-1:0]  header_request_context;
  logic              header_valid;
  logic [HDR_W-1:0]  header;
  logic              finish_valid;
  logic [CTX_W-1:0]  finish_context;

  // Gather and allocator
  logic [NUM_BANKS-1:0] gather_banks;
  logic              record_read_valid;
  logic              record_read_ready;
  logic [10:0]       record_read_address;
  logic              record_read_data_valid;
  record_t           record_read_data;
  logic              record_hint_pending;
  logic [CTX_W-1:0]  record_hint_pending_context;
  logic              record_hint_data_valid;
  logic [10:0]       record_hint_data_address;
  logic              link_read_valid;
  logic              link_read_ready;
  logic [PAGE_W-1:0] link_read_page;
  logic              link_read_data_valid;
  link_entry_t       link_read_data;
  logic              gather_release_valid;
  logic              gather_release_ready;
  logic [PAGE_W-1:0] gather_release_head;

  // Page buffer ports
  logic              page_write_valid;
  logic [BANK_W-1:0] page_write_bank;
  logic [ROW_ADDR_W-1:0] page_write_row;
  logic [BEAT_W-1:0] page_write_data;
  logic [1:0]        page_read_valid;
  logic [1:0]        page_read_ready;
  logic [1:0][BANK_W-1:0] page_read_bank;
  logic [1:0][ROW_ADDR_W-1:0] page_read_row;
  logic [1:0][3:0]   page_read_tag;
  logic [1:0]        page_data_valid;
  logic [1:0][BEAT_W-1:0] page_data;
  logic [1:0][3:0]   page_data_tag;

  // Configuration and counters
  logic [10:0]       mtu;
  logic [23:0]       timeout_tick;
  logic [3:0]        age_limit;
  logic              accept_zero_v6_checksum;
  logic [9:0]        free_pages;
  logic [8:0]        contexts_in_use;
  rfe_events_t       ingress_events;
  rfe_events_t       key_events;
  rfe_events_t       update_events;
  rfe_events_t       gather_events;

  rfe_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en                 (scan_en),
    .rx_axis_tdata  (rx_axis_tdata),
    .rx_axis_tkeep  (rx_axis_tkeep),
    .rx_axis_tuser  (rx_axis_tuser),
    .rx_axis_tlast  (rx_axis_tlast),
    .rx_axis_tvalid (rx_axis_tvalid),
    .rx_axis_tready (rx_axis_tready),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key            (key),
    .key_header     (key_header),
    .verdict_valid  (verdict_valid),
    .verdict        (verdict),
    .end_valid      (end_valid),
    .frag_end       (frag_end),
    .pay_valid      (pay_valid),
    .pay_first      (pay_first),
    .pay_last       (pay_last),
    .pay_bytes      (pay_bytes),
    .pay_data       (pay_data),
    .events         (ingress_events)
  );

  rfe_context u_context (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .key_valid               (key_valid),
    .key_ready               (key_ready),
    .key                     (key),
    .key_header              (key_header),
    .verdict_valid           (verdict_valid),
    .verdict                 (verdict),
    .verdict_ahead_context   (verdict_ahead_context),
    .key_check_valid         (key_check_valid),
    .key_check_mismatch      (key_check_mismatch),
    .end_valid               (end_valid),
    .frag_end                (frag_end),
    .pages_available         (pages_available),
    .reserve_valid           (reserve_valid),
    .reserve_pages           (reserve_pages),
    .pages_valid             (pages_valid),
    .frag_pages              (frag_pages),
    .link_write_valid        (link_write_valid),
    .link_write_page         (link_write_page),
    .link_write_entry        (link_write_entry),
    .record_write_valid      (record_write_valid),
    .record_write_address    (record_write_address),
    .record_write_data       (record_write_data),
    .record_hint_valid       (record_hint_valid),
    .record_hint_context     (record_hint_context),
    .drop_release_valid      (drop_release_valid),
    .drop_release_ready      (drop_release_ready),
    .drop_release_head       (drop_release_head),
    .drop_release_tail       (drop_release_tail),
    .job_valid               (job_valid),
    .job_ready               (job_ready),
    .job                     (job),
    .header_request          (header_request),
    .header_request_context  (header_request_context),
    .header_valid            (header_valid),
    .header                  (header),
    .finish_valid            (finish_valid),
    .finish_context          (finish_context),
    .timeout_tick            (timeout_tick),
    .age_limit               (age_limit),
    .accept_zero_v6_checksum (accept_zero_v6_checksum),
    .contexts_in_use         (contexts_in_use),
    .key_events              (key_events),
    .update_events           (update_events)
  );

  rfe_alloc u_alloc (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                 (scan_en),
    .pay_valid              (pay_valid),
    .pay_first              (pay_first),
    .pay_last               (pay_last),
    .pay_bytes              (pay_bytes),
    .pay_data               (pay_data),
    .verdict_valid          (verdict_valid),
    .verdict                (verdict),
    .verdict_ahead_context  (verdict_ahead_context),
    .key_check_valid        (key_check_valid),
    .key_check_mismatch     (key_check_mismatch),
    .end_valid              (end_valid),
    .end_length_error       (frag_end.length_error),
    .page_write_valid       (page_write_valid),
    .page_write_bank        (page_write_bank),
    .page_write_row         (page_write_row),
    .page_write_data        (page_write_data),
    .pages_available        (pages_available),
    .reserve_valid          (reserve_valid),
    .reserve_pages          (reserve_pages),
    .pages_valid            (pages_valid),
    .frag_pages             (frag_pages),
    .link_write_valid       (link_write_valid),
    .link_write_page        (link_write_page),
    .link_write_entry       (link_write_entry),
    .record_write_valid     (record_write_valid),
    .record_write_address   (record_write_address),
    .record_write_data      (record_write_data),
    .record_hint_valid      (record_hint_valid),
    .record_hint_context    (record_hint_context),
    .drop_release_valid     (drop_release_valid),
    .drop_release_ready     (drop_release_ready),
    .drop_release_head      (drop_release_head),
    .drop_release_tail      (drop_release_tail),
    .gather_banks           (gather_banks),
    .record_read_valid      (record_read_valid),
    .record_read_ready      (record_read_ready),
    .record_read_address    (record_read_address),
    .record_read_data_valid (record_read_data_valid),
    .record_read_data       (record_read_data),
    .record_hint_pending    (record_hint_pending),
    .record_hint_pending_context (record_hint_pending_context),
    .record_hint_data_valid (record_hint_data_valid),
    .record_hint_data_address (record_hint_data_address),
    .link_read_valid        (link_read_valid),
    .link_read_ready        (link_read_ready),
    .link_read_page         (link_read_page),
    .link_read_data_valid   (link_read_data_valid),
    .link_read_data         (link_read_data),
    .gather_release_valid   (gather_release_valid),
    .gather_release_ready   (gather_release_ready),
    .gather_release_head    (gather_release_head),
    .free_pages             (free_pages)
  );

  rfe_pagebuf u_pagebuf (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_valid     (page_write_valid),
    .write_bank      (page_write_bank),
    .write_row       (page_write_row),
    .write_data      (page_write_data),
    .read_valid      (page_read_valid),
    .read_ready      (page_read_ready),
    .read_bank       (page_read_bank),
    .read_row        (page_read_row),
    .read_tag        (page_read_tag),
    .read_data_valid (page_data_valid),
    .read_data       (page_data),
    .read_data_tag   (page_data_tag)
  );

  rfe_gather u_gather (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job                    (job),
    .header_request         (header_request),
    .header_request_context (header_request_context),
    .header_valid           (header_valid),
    .header                 (header),
    .finish_valid           (finish_valid),
    .finish_context         (finish_context),
    .gather_banks           (gather_banks),
    .record_read_valid      (record_read_valid),
    .record_read_ready      (record_read_ready),
    .record_read_address    (record_read_address),
    .record_read_data_valid (record_read_data_valid),
    .record_read_data       (record_read_data),
    .record_hint_pending    (record_hint_pending),
    .record_hint_pending_context (record_hint_pending_context),
    .record_hint_data_valid (record_hint_data_valid),
    .record_hint_data_address (record_hint_data_address),
    .link_read_valid        (link_read_valid),
    .link_read_ready        (link_read_ready),
    .link_read_page         (link_read_page),
    .link_read_data_valid   (link_read_data_valid),
    .link_read_data         (link_read_data),
    .record_write_valid     (record_write_valid),
    .record_write_address   (record_write_address),
    .record_write_data      (record_write_data),
    .page_read_valid        (page_read_valid),
    .page_read_ready        (page_read_ready),
    .page_read_bank         (page_read_bank),
    .page_read_row          (page_read_row),
    .page_read_tag          (page_read_tag),
    .page_data_valid        (page_data_valid),
    .page_data              (page_data),
    .page_data_tag          (page_data_tag),
    .release_valid          (gather_release_valid),
    .release_ready          (gather_release_ready),
    .release_head           (gather_release_head),
    .tx_axis_tdata          (tx_axis_tdata),
    .tx_axis_tkeep          (tx_axis_tkeep),
    .tx_axis_tuser          (tx_axis_tuser),
    .tx_axis_tlast          (tx_axis_tlast),
    .tx_axis_tvalid         (tx_axis_tvalid),
    .tx_axis_tready         (tx_axis_tready),
    .mtu                    (mtu),
    .events                 (gather_events)
  );

  rfe_regs u_regs (
    .ctrl_clk                (ctrl_clk),
    .ctrl_rst_n              (ctrl_sync_rst_n),
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .rst_early_n             (core_rst_early_n),
    .s_axil_awaddr           (s_axil_awaddr),
    .s_axil_awvalid          (s_axil_awvalid),
    .s_axil_awready          (s_axil_awready),
    .s_axil_wdata            (s_axil_wdata),
    .s_axil_wstrb            (s_axil_wstrb),
    .s_axil_wvalid           (s_axil_wvalid),
    .s_axil_wready           (s_axil_wready),
    .s_axil_bresp            (s_axil_bresp),
    .s_axil_bvalid           (s_axil_bvalid),
    .s_axil_bready           (s_axil_bready),
    .s_axil_araddr           (s_axil_araddr),
    .s_axil_arvalid          (s_axil_arvalid),
    .s_axil_arready          (s_axil_arready),
    .s_axil_rdata            (s_axil_rdata),
    .s_axil_rresp            (s_axil_rresp),
    .s_axil_rvalid           (s_axil_rvalid),
    .s_axil_rready           (s_axil_rready),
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
