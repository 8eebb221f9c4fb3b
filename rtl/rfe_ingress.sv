// Ingress parser

module rfe_ingress
  import rfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [BEAT_W-1:0] rx_axis_tdata,
  input  logic [31:0]       rx_axis_tkeep,
  // tuser bits 15 to 9 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       rx_axis_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              rx_axis_tlast,
  input  logic              rx_axis_tvalid,
  output logic              rx_axis_tready,

  output logic              key_valid,
  input  logic              key_ready,
  output frag_key_t         key,
  output logic [HDR_W-1:0]  key_header,
  input  logic              verdict_valid,
  // The context index of the verdict is for the allocator side, not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  verdict_t          verdict,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic              end_valid,
  output frag_end_t         frag_end,

  output logic              pay_valid,
  output logic              pay_first,
  output logic              pay_last,
  output logic [5:0]        pay_bytes,
  output logic [BEAT_W-1:0] pay_data,

  output rfe_events_t       events
);

  // Header stages up to the key register
  logic              beat_fire;
  logic [BEAT_W-1:0] beat_data;
  logic [BEAT_W-1:0] beat_previous;
  logic [4:0]        beat_last_index;
  logic              beat_first;
  logic              beat_last;
  logic              beat_key;
  logic [3:0]        frame_header_words;
  logic [16:0]       frame_payload_bytes;
  logic [16:0]       frame_total_minus_1;
  logic              key_offset_zero;

  rfe_ingress_header u_header (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .rx_axis_tdata       (rx_axis_tdata),
    .rx_axis_tkeep       (rx_axis_tkeep),
    .rx_axis_tuser       (rx_axis_tuser[8:0]),
    .rx_axis_tlast       (rx_axis_tlast),
    .rx_axis_tvalid      (rx_axis_tvalid),
    .rx_axis_tready      (rx_axis_tready),
    .key_valid           (key_valid),
    .key_ready           (key_ready),
    .key                 (key),
    .key_header          (key_header),
    .key_offset_zero     (key_offset_zero),
    .beat_fire           (beat_fire),
    .beat_data           (beat_data),
    .beat_previous       (beat_previous),
    .beat_last_index     (beat_last_index),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_key            (beat_key),
    .frame_header_words  (frame_header_words),
    .frame_payload_bytes (frame_payload_bytes),
    .frame_total_minus_1 (frame_total_minus_1)
  );

  // Payload stages from the key register on
  rfe_ingress_payload u_payload (
    .clk                 (clk),
    .rst_n               (rst_n),
    .beat_fire           (beat_fire),
    .beat_data           (beat_data),
    .beat_previous       (beat_previous),
    .beat_last_index     (beat_last_index),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_key            (beat_key),
    .frame_header_words  (frame_header_words),
    .frame_payload_bytes (frame_payload_bytes),
    .frame_total_minus_1 (frame_total_minus_1),
    .key_offset_zero     (key_offset_zero),
    .key_is_fragment     (key.is_fragment),
    .verdict_valid       (verdict_valid),
    .verdict_accept      (verdict.accept),
    .end_valid           (end_valid),
    .frag_end            (frag_end),
    .pay_valid           (pay_valid),
    .pay_first           (pay_first),
    .pay_last            (pay_last),
    .pay_bytes           (pay_bytes),
    .pay_data            (pay_data),
    .events              (events)
  );

endmodule
