// Ustka-RFE top-level testbench

`timescale 1ns/1ps

module ustka_rfe_tb;

  // Case file operations
  localparam logic [7:0] OP_FRAME       = 8'h01;
  localparam logic [7:0] OP_BYTES       = 8'h02;
  localparam logic [7:0] OP_PATTERN     = 8'h03;
  localparam logic [7:0] OP_SEND        = 8'h04;
  localparam logic [7:0] OP_SEGMENT     = 8'h05;
  localparam logic [7:0] OP_WRITE       = 8'h10;
  localparam logic [7:0] OP_READ        = 8'h11;
  localparam logic [7:0] OP_AXI_WAIT    = 8'h12;
  localparam logic [7:0] OP_WRITE_READ  = 8'h13;
  localparam logic [7:0] OP_IDLE        = 8'h20;
  localparam logic [7:0] OP_WAIT_TX     = 8'h21;
  localparam logic [7:0] OP_TREADY      = 8'h22;
  localparam logic [7:0] OP_RX_STRICT   = 8'h23;
  localparam logic [7:0] OP_EGRESS_RATE = 8'h24;
  localparam logic [7:0] OP_CORE_RESET  = 8'h30;
  localparam logic [7:0] OP_CTRL_RESET  = 8'h31;
  localparam logic [7:0] OP_RESET_ACCESS = 8'h32;
  localparam logic [7:0] OP_COUNTER     = 8'h10;
  localparam logic [7:0] OP_END         = 8'hFF;

  // Internal AXI4-Lite commands
  localparam logic [3:0] AXI_WRITE      = 4'd1;
  localparam logic [3:0] AXI_READ       = 4'd2;
  localparam logic [3:0] AXI_WRITE_READ = 4'd3;
  localparam logic [3:0] AXI_CTRL_RESET = 4'd4;

  // Read checks
  localparam logic [3:0] READ_EQUAL   = 4'd0;
  localparam logic [3:0] READ_RISING  = 4'd1;
  localparam logic [3:0] READ_AT_MOST = 4'd2;
  localparam logic [3:0] READ_CUT     = 4'd3;
  localparam logic [3:0] READ_EITHER  = 4'd4;

  localparam logic [15:0] DATAGRAM_FIRST    = 16'h0001;
  localparam logic [15:0] DATAGRAM_LAST     = 16'h0002;
  localparam logic [15:0] DATAGRAM_OPTIONAL = 16'h0004;
  localparam logic [15:0] LATENCY_CONTENTION = 16'h0008;
  localparam logic [15:0] LATENCY_OTHER_BANK = 16'h0010;
  localparam logic [15:0] LATENCY_BOUND     = 16'h0020;
  localparam logic [15:0] EGRESS_BACKLOG    = 16'h0040;
  localparam logic [15:0] EGRESS_BACKLOG_LAST = 16'h0080;
  localparam logic [15:0] RATE_BACKLOG      = 16'h0100;
  localparam logic [15:0] RATE_BACKLOG_LAST = 16'h0200;
  localparam logic [15:0] FRAME_MEASURE     = 16'h0001;
  localparam logic [15:0] FRAME_TAIL_LANES  = 16'h0002;

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [31:0] ID_VALUE            = 32'h5246_4501;
  localparam logic [11:0] ADDRESS_TX_FRAMES   = 12'h108;
  localparam logic [11:0] ADDRESS_TX_DATAGRAMS = 12'h10C;
  localparam logic [11:0] ADDRESS_DROPS       = 12'h110;

  localparam int STIMULUS_DEPTH = 32768;
  localparam int EXPECTED_DEPTH = 32768;
  localparam int MAX_FRAME      = 20480;
  localparam int MAX_RX_FRAMES  = 16384;
  localparam int MAX_TX_FRAMES  = 16384;
  localparam int MAX_COUNTERS   = 64;
  localparam int STALL_LIMIT    = 10000;
  localparam longint RUN_LIMIT  = 400000;
  localparam int MAX_ERRORS     = 20;
  localparam int LATENCY_BOUND_CYCLES = 20;

  // Clocks and resets
  real  period_ns;
  logic clk;
  logic ctrl_clk;
  logic rst_n;
  logic ctrl_rst_n;

  // Design ports
  logic [255:0] rx_axis_tdata;
  logic [31:0]  rx_axis_tkeep;
  logic [15:0]  rx_axis_tuser;
  logic         rx_axis_tlast;
  logic         rx_axis_tvalid;
  logic         rx_axis_tready;
  logic [255:0] tx_axis_tdata;
  logic [31:0]  tx_axis_tkeep;
  logic [15:0]  tx_axis_tuser;
  logic         tx_axis_tlast;
  logic         tx_axis_tvalid;
  logic         tx_axis_tready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ustka_rfe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst_n     (ctrl_rst_n),
    .rx_axis_tdata  (rx_axis_tdata),
    .rx_axis_tkeep  (rx_axis_tkeep),
    .rx_axis_tuser  (rx_axis_tuser),
    .rx_axis_tlast  (rx_axis_tlast),
    .rx_axis_tvalid (rx_axis_tvalid),
    .rx_axis_tready (rx_axis_tready),
    .tx_axis_tdata  (tx_axis_tdata),
    .tx_axis_tkeep  (tx_axis_tkeep),
    .tx_axis_tuser  (tx_axis_tuser),
    .tx_axis_tlast  (tx_axis_tlast),
    .tx_axis_tvalid (tx_axis_tvalid),
    .tx_axis_tready (tx_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench state
  string  test_name;
  string  case_dir;
  int     seed;
  int     errors;
  longint cycle;
  longint last_progress;
  bit     started;
  bit     finishing;
  bit     core_in_reset;
  int     core_reset_cycles;
  bit     ctrl_in_reset;
  int     ctrl_reset_cycles;
  bit     rx_strict;
  bit     rx_tail_fill;
  logic [191:0] rx_tail_bytes;
  int     reset_low_edges;
  bit     rx_ready_seen;
  bit     egress_rate;
  logic [3:0] tready_mode;
  longint tready_low_cycle;

  logic [319:0] stimulus_memory [0:STIMULUS_DEPTH-1];
  logic [319:0] expected_memory [0:EXPECTED_DEPTH-1];
  int     stimulus_lines;
  int     expected_lines;

  // Expected frames and counters, indexed at load time
  int          expected_frames;
  int          frame_line [0:MAX_TX_FRAMES-1];
  int          frame_length [0:MAX_TX_FRAMES-1];
  logic [15:0] frame_flags [0:MAX_TX_FRAMES-1];
  logic [15:0] frame_tuser [0:MAX_TX_FRAMES-1];
  int          frame_completer [0:MAX_TX_FRAMES-1];
  int          segment_first [0:63];
  int          segments;
  int          current_segment;
  int          counter_entries;
  logic [11:0] counter_address [0:MAX_COUNTERS-1];
  logic [31:0] counter_value [0:MAX_COUNTERS-1];
  bit          counter_exact [0:MAX_COUNTERS-1];

  // Ingress bookkeeping
  int     rx_frame_number;
  longint rx_first_cycle [0:MAX_RX_FRAMES-1];
  longint rx_last_cycle [0:MAX_RX_FRAMES-1];
  bit     rx_measure [0:MAX_RX_FRAMES-1];
  logic [7:0] rx_bytes [0:MAX_FRAME-1];
  int     ingress_figure;
  int     ingress_samples;

  // Egress bookkeeping
  logic [7:0] tx_bytes [0:MAX_FRAME-1];
  logic [7:0] expected_bytes [0:MAX_FRAME-1];
  int     tx_length;
  longint tx_frame_first;
  logic [15:0] tx_frame_tuser;
  int     tx_frames_seen;
  int     tx_datagrams_seen;
  int     expected_pointer;
  bit     inside_datagram;
  int     datagram_completer;
  longint previous_first;
  int     previous_length;
  bit     previous_valid;
  longint last_tx_cycle;
  int     egress_figure;
  int     egress_samples;
  int     latency_figure;
  int     latency_samples;
  int     marked_samples;
  int     bound_samples;
  bit     backlog_datagram;
  bit     backlog_last_datagram;
  bit     backlog_open;
  longint backlog_first;
  int     backlog_beats;
  int     backlog_frames;
  int     backlog_version;
  int     backlog_samples;
  bit     rate_datagram;
  bit     rate_last_datagram;
  bit     rate_open;
  longint rate_first;
  int     rate_beats;
  int     rate_frames;
  int     rate_version;
  int     rate_samples;
  bit     tx_hold_valid;
  logic [255:0] tx_hold_data;
  logic [31:0]  tx_hold_keep;
  logic [15:0]  tx_hold_user;
  logic         tx_hold_last;

  // AXI4-Lite command queue
  typedef struct packed {
    logic [3:0]  kind;
    logic [3:0]  mode;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] auxiliary;
    logic [3:0]  strobe;
    logic [7:0]  delay;
    logic [15:0] cycles;
  } axi_command_t;

  axi_command_t axi_queue [0:255];
  int     axi_head;
  int     axi_tail;
  bit     axi_active;
  bit     axi_hold;
  bit     read_outstanding;
  bit     write_outstanding;
  bit     responses_ignored;
  logic [31:0] last_read [0:1023];

  // Report an error and stop after too many
  task automatic fail(input string message);
    errors++;
    $display("[%0d] ERROR: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors in run %s, stopped", errors, test_name);
      $finish;
    end
  endtask

  // Generate both clocks from one process
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end
    clk = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Count cycles and watch for hangs
  initial begin
    cycle = 0;
    last_progress = 0;
    forever begin
      @(posedge clk);
      cycle <= cycle + 1;
      if (started && !finishing && cycle - last_progress > STALL_LIMIT) begin
        $display("[%0d] ERROR: watchdog, no progress for %0d cycles", cycle, STALL_LIMIT);

        // Name the output frame that the egress stopped in
        if ((tx_length != 0 || inside_datagram) && expected_pointer < expected_frames) begin
          $display("[%0d] ERROR: output stopped after %0d bytes of output frame %0d, expected %0d bytes", cycle,
                   tx_length, expected_pointer, frame_length[expected_pointer]);
        end
        $display("BENCH FAIL watchdog in run %s after %0d errors", test_name, errors);
        $finish;
      end
      if (cycle > RUN_LIMIT) begin
        $display("BENCH FAIL watchdog in run %s, run longer than %0d cycles", test_name, RUN_LIMIT);
        $finish;
      end
    end
  end

  // Pattern bytes, the same function as the case generator
  function automatic logic [7:0] pattern_byte(input logic [31:0] pattern_seed, input logic [31:0] index);
    logic [31:0] value;
    value = pattern_seed * 32'h9E37_79B1 + index * 32'h85EB_CA77;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2_AE35;
    value = value ^ (value >> 16);
    return value[7:0];
  endfunction

  function automatic logic [7:0] word_op(input logic [319:0] word);
    return word[7:0];
  endfunction

  function automatic logic [23:0] word_a(input logic [319:0] word);
    return word[31:8];
  endfunction

  function automatic logic [31:0] word_b(input logic [319:0] word);
    return word[63:32];
  endfunction

  function automatic logic [255:0] word_data(input logic [319:0] word);
    return word[319:64];
  endfunction

  // Load the case files and index the expected frames
  task automatic load_case();
    string stimulus_name;
    string expected_name;
    int handle;
    int frame_index;
    logic [319:0] word;
    stimulus_name = {case_dir, test_name, ".stim.hex"};
    expected_name = {case_dir, test_name, ".exp.hex"};
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus_memory[i] = {312'd0, OP_END};
    end
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      expected_memory[i] = {312'd0, OP_END};
    end
    handle = $fopen(stimulus_name, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", stimulus_name);
      $finish;
    end
    $fclose(handle);
    handle = $fopen(expected_name, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", expected_name);
      $finish;
    end
    $fclose(handle);
    $readmemh(stimulus_name, stimulus_memory);
    $readmemh(expected_name, expected_memory);
    stimulus_lines = 0;
    while (stimulus_lines < STIMULUS_DEPTH && word_op(stimulus_memory[stimulus_lines]) != OP_END) begin
      stimulus_lines++;
    end
    expected_lines = 0;
    expected_frames = 0;
    segments = 1;
    segment_first[0] = 0;
    counter_entries = 0;
    while (expected_lines < EXPECTED_DEPTH && word_op(expected_memory[expected_lines]) != OP_END) begin
      word = expected_memory[expected_lines];
      case (word_op(word))
        OP_FRAME: begin
          frame_index = expected_frames;
          frame_line[frame_index] = expected_lines;
          frame_length[frame_index] = int'(word_a(word));
          frame_tuser[frame_index] = word_b(word)[15:0];
          frame_flags[frame_index] = word_b(word)[31:16];
          frame_completer[frame_index] = int'(word_data(word)[31:0]);
          expected_frames++;
        end
        OP_SEGMENT: begin
          segment_first[segments] = expected_frames;
          segments++;
        end
        OP_COUNTER: begin
          counter_address[counter_entries] = word_a(word)[11:0];
          counter_value[counter_entries] = word_b(word);
          counter_exact[counter_entries] = word_data(word)[0];
          counter_entries++;
        end
        default: begin
        end
      endcase
      expected_lines++;
    end
    segment_first[segments] = expected_frames;
    $display("run %s: %0d stimulus lines, %0d expected frames in %0d segments, %0d counters",
             test_name, stimulus_lines, expected_frames, segments, counter_entries);
  endtask

  // Fill expected_bytes with one expected frame
  task automatic build_expected(input int frame_index, output int length);
    int position;
    int line_index;
    logic [319:0] word;
    position = 0;
    line_index = frame_line[frame_index] + 1;
    word = expected_memory[line_index];
    while (word_op(word) != OP_SEND && word_op(word) != OP_END) begin
      if (word_op(word) == OP_BYTES) begin
        for (int k = 0; k < int'(word_a(word)); k++) begin
          expected_bytes[position] = word_data(word)[8*k +: 8];
          position++;
        end
      end else if (word_op(word) == OP_PATTERN) begin
        for (int k = 0; k < int'(word_a(word)); k++) begin
          expected_bytes[position] = pattern_byte(word_b(word), word_data(word)[31:0] + k);
          position++;
        end
      end
      line_index++;
      word = expected_memory[line_index];
    end
    length = position;
  endtask

  // Egress tready patterns
  function automatic logic next_tready(input logic [3:0] mode, input logic current);
    case (mode)
      4'd0: return 1'b1;
      4'd1: return ~current;
      4'd2: return 1'($urandom_range(1, 0));
      4'd3: return 1'b0;
      4'd4: return ($urandom_range(9, 0) < 8);
      default: return 1'b1;
    endcase
  endfunction

  // Compare the received frame with one expected frame; -1 when equal
  task automatic compare_frame(input int frame_index, output int first_difference, output int length);
    build_expected(frame_index, length);
    first_difference = -1;
    if (length != tx_length) begin
      first_difference = (length < tx_length) ? length : tx_length;
    end
    for (int k = 0; k < length && k < tx_length && first_difference < 0; k++) begin
      if (tx_bytes[k] !== expected_bytes[k]) begin
        first_difference = k;
      end
    end
    if (first_difference < 0 && tx_frame_tuser !== frame_tuser[frame_index]) begin
      first_difference = -2;
    end
  endtask

  // Match one received frame against the expected list
  task automatic match_frame();
    int length;
    int first_difference;
    int later_difference;
    int later_length;
    int segment_end;
    int found;
    bit matched;
    segment_end = segment_first[current_segment + 1];
    matched = 1'b0;
    while (!matched) begin
      if (expected_pointer >= segment_end) begin
        fail($sformatf("unexpected output frame of %0d bytes (%0d frames already matched)", tx_length,
                       tx_frames_seen));
        return;
      end
      compare_frame(expected_pointer, first_difference, length);
      if (first_difference == -1) begin
        matched = 1'b1;
      end else if (!inside_datagram && (frame_flags[expected_pointer] & DATAGRAM_OPTIONAL) != 0) begin
        while (expected_pointer < segment_end && (frame_flags[expected_pointer] & DATAGRAM_LAST) == 0) begin
          expected_pointer++;
        end
        expected_pointer++;
      end else begin
        // Look ahead, so that a lost frame is reported once and the check goes on behind it
        found = -1;
        for (int j = expected_pointer + 1; j < segment_end && j < expected_pointer + 64 && found < 0; j++) begin
          compare_frame(j, later_difference, later_length);
          if (later_difference == -1) begin
            found = j;
          end
        end
        if (found >= 0) begin
          fail($sformatf("expected output frames %0d to %0d never came, frame %0d follows", expected_pointer,
                         found - 1, found));
          expected_pointer = found;
          inside_datagram = 1'b0;
          length = later_length;
        end else if (first_difference >= 0) begin
          build_expected(expected_pointer, length);
          fail($sformatf("output frame %0d: %0d bytes, expected %0d; first difference at byte %0d (got %02h, expected %02h)",
                         expected_pointer, tx_length, length, first_difference,
                         (first_difference < tx_length) ? tx_bytes[first_difference] : 8'h00,
                         (first_difference < length) ? expected_bytes[first_difference] : 8'h00));
        end else begin
          fail($sformatf("output frame %0d: tuser %04h, expected %04h", expected_pointer, tx_frame_tuser,
                         frame_tuser[expected_pointer]));
        end
        matched = 1'b1;
      end
    end
    frame_accepted(length);
    expected_pointer++;
  endtask

  // Check that every datagram marked for its latency gave a sample
  task automatic check_latency_marks();
    int marked;
    marked = 0;
    for (int i = 0; i < expected_frames; i++) begin
      if ((frame_flags[i] & (LATENCY_CONTENTION | LATENCY_OTHER_BANK)) != 0) begin
        marked++;
      end
    end
    if (marked_samples != marked) begin
      fail($sformatf("%0d of %0d datagrams marked for their latency were measured", marked_samples, marked));
    end
  endtask

  // Hold a marked datagram to the measured latency
  task automatic check_latency_bound(input int flags, input int sample);
    if ((flags & LATENCY_BOUND) != 0) begin
      bound_samples++;
      $display("INFO bounded_latency_cycles %0d output frame %0d", sample, expected_pointer);
      if (sample > LATENCY_BOUND_CYCLES) begin
        fail($sformatf("latency of output frame %0d is %0d cycles, above %0d", expected_pointer, sample,
                       LATENCY_BOUND_CYCLES));
      end
    end
  endtask

  // Check that every datagram held to the latency bound gave a sample
  task automatic check_latency_bound_marks();
    int marked;
    marked = 0;
    for (int i = 0; i < expected_frames; i++) begin
      if ((frame_flags[i] & LATENCY_BOUND) != 0) begin
        marked++;
      end
    end
    if (bound_samples != marked) begin
      fail($sformatf("%0d of %0d datagrams held to the latency bound were measured", bound_samples, marked));
    end
  endtask

  // Beats and cycles of a marked backlog, from its first output beat to its last
  task automatic measure_backlog(input int flags);
    longint last_beat;
    if (!backlog_open) begin
      backlog_open = 1'b1;
      backlog_first = tx_frame_first;
      backlog_beats = 0;
      backlog_frames = 0;
      backlog_version = int'(tx_bytes[0][7:4]);
    end
    backlog_beats += (tx_length + 31) / 32;
    backlog_frames++;
    if (backlog_last_datagram && (flags & DATAGRAM_LAST) != 0) begin
      backlog_open = 1'b0;
      last_beat = cycle + 1;

      // Count it only when tx_axis_tready stayed high from the first beat
      if (tready_low_cycle < backlog_first) begin
        backlog_samples++;
        $display("[%0d] INFO egress_backlog_two_beat_ipv%0d %0d beats in %0d cycles, %0d frames", cycle,
                 backlog_version, backlog_beats, last_beat - backlog_first + 1, backlog_frames);
      end
    end
  endtask

  // Check that every marked backlog gave a sample
  task automatic check_backlog_marks();
    int marked;
    marked = 0;
    for (int i = 0; i < expected_frames; i++) begin
      if ((frame_flags[i] & EGRESS_BACKLOG_LAST) != 0) begin
        marked++;
      end
    end
    if (backlog_samples != marked) begin
      fail($sformatf("%0d of %0d marked backlogs were measured", backlog_samples, marked));
    end
  endtask

  // Hold a marked backlog to one beat a cycle, from its first output beat to its last
  task automatic measure_rate_backlog(input int flags);
    longint last_beat;
    if (!rate_open) begin
      rate_open = 1'b1;
      rate_first = tx_frame_first;
      rate_beats = 0;
      rate_frames = 0;
      rate_version = int'(tx_bytes[0][7:4]);
    end
    rate_beats += (tx_length + 31) / 32;
    rate_frames++;
    if (rate_last_datagram && (flags & DATAGRAM_LAST) != 0) begin
      rate_open = 1'b0;
      last_beat = cycle + 1;

      // Judge it only when tx_axis_tready stayed high from the first beat
      if (tready_low_cycle < rate_first) begin
        rate_samples++;
        $display("[%0d] INFO egress_backlog_rate_ipv%0d %0d beats in %0d cycles, %0d frames", cycle, rate_version,
                 rate_beats, last_beat - rate_first + 1, rate_frames);
        if (last_beat - rate_first + 1 != rate_beats) begin
          fail($sformatf("egress rate: backlog of %0d frames took %0d cycles for %0d beats", rate_frames,
                         last_beat - rate_first + 1, rate_beats));
        end
      end
    end
  endtask

  // Check that every backlog held to the egress rate gave a sample
  task automatic check_rate_backlog_marks();
    int marked;
    marked = 0;
    for (int i = 0; i < expected_frames; i++) begin
      if ((frame_flags[i] & RATE_BACKLOG_LAST) != 0) begin
        marked++;
      end
    end
    if (rate_samples != marked) begin
      fail($sformatf("%0d of %0d backlogs held to the egress rate were measured", rate_samples, marked));
    end
  endtask

  // Latency and egress figures of one matched frame
  task automatic frame_accepted(input int length);
    int flags;
    longint completion;
    int sample;
    flags = frame_flags[expected_pointer];
    if ((flags & DATAGRAM_FIRST) != 0) begin
      backlog_datagram = (flags & EGRESS_BACKLOG) != 0;
      backlog_last_datagram = (flags & EGRESS_BACKLOG_LAST) != 0;
    end
    if (backlog_datagram) begin
      measure_backlog(flags);
    end
    if ((flags & DATAGRAM_FIRST) != 0) begin
      rate_datagram = (flags & RATE_BACKLOG) != 0;
      rate_last_datagram = (flags & RATE_BACKLOG_LAST) != 0;
    end
    if (rate_datagram) begin
      measure_rate_backlog(flags);
    end
    if ((flags & DATAGRAM_FIRST) != 0) begin
      datagram_completer = frame_completer[expected_pointer];
      if (datagram_completer < MAX_RX_FRAMES) begin
        completion = rx_last_cycle[datagram_completer];
        if (completion > last_tx_cycle && tready_low_cycle < completion && completion >= 0) begin
          sample = int'(tx_frame_first - completion);
          latency_samples++;
          if (sample > latency_figure) begin
            latency_figure = sample;
          end
          if ((flags & LATENCY_CONTENTION) != 0) begin
            $display("INFO contention_latency_cycles %0d", sample);
            marked_samples++;
          end
          if ((flags & LATENCY_OTHER_BANK) != 0) begin
            $display("INFO other_bank_latency_cycles %0d", sample);
            marked_samples++;
          end
          check_latency_bound(flags, sample);
        end
      end
    end
    if (previous_valid && datagram_completer < MAX_RX_FRAMES) begin
      completion = rx_last_cycle[datagram_completer];
      if (completion >= 0 && completion < previous_first && tready_low_cycle < previous_first) begin
        sample = int'(tx_frame_first - previous_first);
        if (previous_length == 1500) begin
          egress_samples++;
          if (sample > egress_figure) begin
            egress_figure = sample;
          end
        end
        if (egress_rate && sample != (previous_length + 31) / 32) begin
          fail($sformatf("egress rate: frame of %0d bytes took %0d cycles with the next datagram ready",
                         previous_length, sample));
        end
      end
    end
    inside_datagram = (flags & DATAGRAM_LAST) == 0;
    if ((flags & DATAGRAM_LAST) != 0) begin
      tx_datagrams_seen++;
    end
    tx_frames_seen++;
    previous_valid = 1'b1;
    previous_first = tx_frame_first;
    previous_length = tx_length;
  endtask

  // Egress sink; every stream and register handshake is judged at the clk falling edge before the rising edge
  // that transfers it, so that the bench never depends on the order of processes at a rising edge
  initial begin
    tx_axis_tready = 1'b0;
    tx_length = 0;
    tx_hold_valid = 1'b0;
    wait (started);
    forever begin
      @(negedge clk);
      if (core_in_reset) begin
        tx_length = 0;
        tx_hold_valid = 1'b0;
        tx_axis_tready = next_tready(tready_mode, tx_axis_tready);
      end else begin
        if (tx_hold_valid) begin
          if (tx_axis_tvalid !== 1'b1 || tx_axis_tdata !== tx_hold_data || tx_axis_tkeep !== tx_hold_keep
              || tx_axis_tuser !== tx_hold_user || tx_axis_tlast !== tx_hold_last) begin
            fail("tx_axis changed while tvalid waited for tready");
          end
        end
        tx_axis_tready = next_tready(tready_mode, tx_axis_tready);
        if (tx_axis_tready !== 1'b1) begin
          tready_low_cycle = cycle + 1;
        end
        tx_hold_valid = tx_axis_tvalid === 1'b1 && tx_axis_tready !== 1'b1;
        tx_hold_data = tx_axis_tdata;
        tx_hold_keep = tx_axis_tkeep;
        tx_hold_user = tx_axis_tuser;
        tx_hold_last = tx_axis_tlast;
        if (tx_axis_tvalid === 1'b1 && tx_axis_tready === 1'b1) begin
          last_progress = cycle;
          if (tx_length == 0) begin
            tx_frame_first = cycle + 1;
            tx_frame_tuser = tx_axis_tuser;
          end
          if (tx_axis_tkeep == 32'd0 || ((tx_axis_tkeep + 32'd1) & tx_axis_tkeep) != 32'd0) begin
            fail($sformatf("tx_axis_tkeep %08h not contiguous from byte 0", tx_axis_tkeep));
          end
          if (!tx_axis_tlast && tx_axis_tkeep != 32'hFFFF_FFFF) begin
            fail("partial tx beat before tlast");
          end
          if (tx_axis_tuser !== tx_frame_tuser) begin
            fail("tx_axis_tuser changed inside a frame");
          end
          for (int k = 0; k < 32; k++) begin
            if (tx_axis_tkeep[k] && tx_length < MAX_FRAME) begin
              tx_bytes[tx_length] = tx_axis_tdata[8*k +: 8];
              tx_length++;
            end
          end
          if (tx_axis_tlast) begin
            match_frame();
            last_tx_cycle = cycle + 1;
            tx_length = 0;
          end
        end
      end
    end
  end

  // Egress bursts while the egress rate is asserted, sampled a quarter cycle after the falling edge, when
  // the sink has set tx_axis_tready for the next rising edge
  initial begin
    bit     burst_open;
    bit     inside_frame;
    int     burst_beats;
    int     burst_idle;
    longint burst_first;
    longint burst_last;
    burst_open = 1'b0;
    inside_frame = 1'b0;
    wait (started);
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);

      // Report a burst when the rate check ends
      if (!egress_rate || core_in_reset) begin
        if (burst_open) begin
          $display("[%0d] INFO egress_burst %0d beats in %0d cycles, %0d idle inside frames with tx_axis_tready high",
                   cycle, burst_beats, burst_last - burst_first + 1, burst_idle);
        end
        burst_open = 1'b0;
        inside_frame = 1'b0;
      end else if (tx_axis_tready === 1'b1) begin

        // Count the beats and the idle cycles inside a frame
        if (tx_axis_tvalid === 1'b1) begin
          if (!burst_open) begin
            burst_open = 1'b1;
            burst_beats = 0;
            burst_idle = 0;
            burst_first = cycle + 1;
          end
          burst_beats++;
          burst_last = cycle + 1;
          inside_frame = tx_axis_tlast !== 1'b1;
        end else if (inside_frame) begin
          burst_idle++;
          fail("egress rate: idle cycle inside a frame with tx_axis_tready high");
        end
      end
    end
  end

  // Control outputs known and quiet in reset
  initial begin
    wait (started);
    forever begin
      @(negedge clk);
      if (!core_in_reset && !ctrl_in_reset) begin
        if ($isunknown({rx_axis_tready, tx_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_arready,
                        s_axil_bvalid, s_axil_rvalid})) begin
          fail("control output unknown after reset");
        end
      end
      if (core_in_reset && core_reset_cycles > 14) begin
        if (rx_axis_tready !== 1'b0 || tx_axis_tvalid !== 1'b0) begin
          fail("rx_axis_tready or tx_axis_tvalid high during core reset");
        end
        if (s_axil_awready !== 1'b0 || s_axil_arready !== 1'b0) begin
          fail("AXI4-Lite address accepted during core reset");
        end
      end
      if (ctrl_in_reset && ctrl_reset_cycles > 4) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
            || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
          fail("AXI4-Lite handshake during control reset");
        end
      end
    end
  end

  // Count the clk edges that sample rst_n low
  initial begin
    reset_low_edges = 0;
    forever begin
      @(posedge clk);
      reset_low_edges = (rst_n === 1'b0) ? reset_low_edges + 1 : 0;
    end
  end

  // Ports low from the fourth clk edge that samples rst_n low
  initial begin
    wait (started);
    forever begin
      @(negedge clk);
      if (reset_low_edges >= 4) begin
        if (rx_axis_tready !== 1'b0 || tx_axis_tvalid !== 1'b0) begin
          fail($sformatf("rx_axis_tready or tx_axis_tvalid high after edge %0d of a core reset", reset_low_edges));
        end
        if (s_axil_awready !== 1'b0 || s_axil_arready !== 1'b0) begin
          fail($sformatf("s_axil_awready or s_axil_arready high after edge %0d of a core reset", reset_low_edges));
        end
      end
    end
  end

  // Step to the clk falling edge before the next ctrl_clk rising edge
  task automatic ctrl_step();
    @(negedge clk);
    while (ctrl_clk !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  // Responses without an access, looked at half a control cycle before the master does
  initial begin
    wait (started);
    forever begin
      @(negedge clk);
      if (ctrl_clk === 1'b1 && !ctrl_in_reset && !responses_ignored) begin
        if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1 && !write_outstanding) begin
          fail("write response without a write");
        end
        if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1 && !read_outstanding) begin
          fail("read response without a read");
        end
      end
    end
  end

  // AXI4-Lite master, called at a ctrl_step point
  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    write_outstanding = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      address_done = address_done || s_axil_awready === 1'b1;
      data_done = data_done || s_axil_wready === 1'b1;
      ctrl_step();
      if (address_done) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
      end
    end
    last_progress = cycle;
    while (s_axil_bvalid !== 1'b1) begin
      ctrl_step();
    end
    response = s_axil_bresp;
    ctrl_step();
    last_progress = cycle;
    write_outstanding = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    read_outstanding = 1'b1;
    while (s_axil_arready !== 1'b1) begin
      ctrl_step();
    end
    ctrl_step();
    s_axil_arvalid = 1'b0;
    last_progress = cycle;
    while (s_axil_rvalid !== 1'b1) begin
      ctrl_step();
    end
    value = s_axil_rdata;
    response = s_axil_rresp;
    ctrl_step();
    last_progress = cycle;
    read_outstanding = 1'b0;
  endtask

  // Write and read one register in the same cycle
  task automatic axi_write_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] expect_value);
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_response;
    bit read_response;
    bit address_now;
    bit data_now;
    bit read_now;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    write_outstanding = 1'b1;
    read_outstanding = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    write_response = 1'b0;
    read_response = 1'b0;
    while (!(write_response && read_response)) begin
      address_now = s_axil_awvalid && s_axil_awready === 1'b1;
      data_now = s_axil_wvalid && s_axil_wready === 1'b1;
      read_now = s_axil_arvalid && s_axil_arready === 1'b1;
      if (!write_response && address_done && data_done && s_axil_bvalid === 1'b1) begin
        write_response = 1'b1;
        if (s_axil_bresp !== 2'b00) begin
          fail($sformatf("write of %03h answered %0d", address, s_axil_bresp));
        end
      end
      if (!read_response && read_done && s_axil_rvalid === 1'b1) begin
        read_response = 1'b1;
        if (s_axil_rdata !== expect_value || s_axil_rresp !== 2'b00) begin
          fail($sformatf("read beside a write of %03h gave %08h (%0d), expected the written %08h", address,
                         s_axil_rdata, s_axil_rresp, expect_value));
        end
      end
      ctrl_step();
      if (address_now) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (read_now) begin
        read_done = 1'b1;
        s_axil_arvalid = 1'b0;
      end
      if (write_response) begin
        write_outstanding = 1'b0;
      end
      if (read_response) begin
        read_outstanding = 1'b0;
      end
      if (address_now || data_now || read_now || write_response || read_response) begin
        last_progress = cycle;
      end
    end
  endtask

  // Read and check one register
  task automatic check_read(input logic [11:0] address, input logic [3:0] mode, input logic [31:0] expect_value,
                            input logic [31:0] auxiliary);
    logic [31:0] value;
    logic [1:0] response;
    axi_read(address, value, response);
    case (mode)
      READ_EQUAL: begin
        if (response !== 2'b00 || (value & auxiliary) !== (expect_value & auxiliary)) begin
          fail($sformatf("register %03h read %08h (%0d), expected %08h", address, value, response, expect_value));
        end
      end
      READ_RISING: begin
        if (response !== 2'b00 || value < last_read[address[11:2]]) begin
          fail($sformatf("counter %03h read %08h after %08h", address, value, last_read[address[11:2]]));
        end
      end
      READ_AT_MOST: begin
        if (response !== 2'b00 || value > expect_value) begin
          fail($sformatf("register %03h read %0d, above %0d", address, value, expect_value));
        end
      end
      READ_CUT: begin
        if (!((response === 2'b00 && value === expect_value) || (response === 2'b10 && value === 32'd0))) begin
          fail($sformatf("read of %03h cut by a core reset gave %08h (%0d)", address, value, response));
        end
      end
      READ_EITHER: begin
        if (response !== 2'b00 || (value !== expect_value && value !== auxiliary)) begin
          fail($sformatf("register %03h read %08h, expected %08h or %08h", address, value, expect_value,
                         auxiliary));
        end
      end
      default: begin
      end
    endcase
    if (response === 2'b00) begin
      last_read[address[11:2]] = value;
    end
  endtask

  // Access in the first control cycle after a reset
  task automatic first_access();
    check_read(ADDRESS_ID, READ_EQUAL, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // Control reset alone, optionally in the middle of an access
  task automatic control_reset(input axi_command_t command);
    if (command.mode == 4'd1) begin
      s_axil_awaddr = command.address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = command.value;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
    end else if (command.mode == 4'd2) begin
      s_axil_araddr = command.address;
      s_axil_arvalid = 1'b1;
    end
    write_outstanding = command.mode == 4'd1;
    read_outstanding = command.mode == 4'd2;
    responses_ignored = 1'b1;
    repeat (int'(command.delay) + 1) begin
      if (s_axil_awready === 1'b1) begin
        s_axil_awvalid = 1'b0;
      end
      if (s_axil_wready === 1'b1) begin
        s_axil_wvalid = 1'b0;
      end
      if (s_axil_arready === 1'b1) begin
        s_axil_arvalid = 1'b0;
      end
      ctrl_step();
    end
    $display("[%0d] control reset for %0d cycles (access %0d cut)", cycle, command.cycles, command.mode);

    // Reset the master with the front end
    ctrl_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    ctrl_in_reset = 1'b1;
    ctrl_reset_cycles = 0;
    repeat (int'(command.cycles)) begin
      ctrl_step();
      ctrl_reset_cycles++;
      last_progress = cycle;
    end
    ctrl_rst_n = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    ctrl_in_reset = 1'b0;
    responses_ignored = 1'b0;
    first_access();
  endtask

  // Run queued AXI4-Lite commands in order
  task automatic axi_post(input axi_command_t command);
    if (axi_tail - axi_head >= 256) begin
      fail("AXI4-Lite command queue full");
      return;
    end
    axi_queue[axi_tail % 256] = command;
    axi_tail++;
  endtask

  initial begin
    axi_command_t command;
    logic [1:0] response;
    wait (started);
    forever begin
      ctrl_step();
      while (axi_head != axi_tail && !axi_hold) begin
        axi_active = 1'b1;
        command = axi_queue[axi_head % 256];
        case (command.kind)
          AXI_WRITE: begin
            axi_write(command.address, command.value, command.strobe, response);
            if (response !== 2'b00) begin
              fail($sformatf("write of %03h answered %0d", command.address, response));
            end
          end
          AXI_READ: begin
            check_read(command.address, command.mode, command.value, command.auxiliary);
          end
          AXI_WRITE_READ: begin
            axi_write_read(command.address, command.value, command.auxiliary);
          end
          AXI_CTRL_RESET: begin
            control_reset(command);
          end
          default: begin
          end
        endcase
        axi_head++;
        axi_active = 1'b0;
      end
    end
  end

  task automatic wait_axi_idle();
    while (axi_head != axi_tail || axi_active) begin
      @(negedge clk);
    end
  endtask

  // Core reset alone; the stream models reset with the core
  task automatic core_reset(input int cycles, input bit cut_read, input logic [11:0] address,
                            input logic [31:0] expect_value, input int delay, input bit between_edges);
    axi_command_t command;
    if (cut_read) begin
      wait_axi_idle();
      command = '0;
      command.kind = AXI_READ;
      command.mode = READ_CUT;
      command.address = address;
      command.value = expect_value;
      axi_post(command);
      while (s_axil_arvalid !== 1'b1) begin
        @(negedge clk);
      end
      repeat (delay) begin
        ctrl_step();
      end
    end
    axi_hold = 1'b1;
    $display("[%0d] core reset for %0d cycles, %0d output frames seen in this segment", cycle, cycles,
             tx_frames_seen);
    rst_n = 1'b0;
    rx_axis_tvalid = 1'b0;
    core_in_reset = 1'b1;
    core_reset_cycles = 0;
    rx_ready_seen = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      core_reset_cycles++;
      last_progress = cycle;
    end
    // Release on a ctrl_clk edge, or on the clk edge between two of them
    ctrl_step();
    if (between_edges) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    core_in_reset = 1'b0;

    // Restart the output check at the next segment
    current_segment++;
    if (current_segment >= segments) begin
      fail("more core resets than segments in the expected file");
      current_segment = segments - 1;
    end
    expected_pointer = segment_first[current_segment];
    inside_datagram = 1'b0;
    previous_valid = 1'b0;
    tx_frames_seen = 0;
    tx_datagrams_seen = 0;
    for (int i = 0; i < 1024; i++) begin
      last_read[i] = 32'd0;
    end

    // A read cut by the reset may still be waiting for its address
    if (axi_active) begin
      while (axi_active) begin
        @(negedge clk);
      end
      ctrl_step();
    end else if (between_edges) begin
      ctrl_step();
    end
    first_access();
    axi_hold = 1'b0;
  endtask

  // Core reset with one register access offered at a chosen control edge of it. An access taken up to the
  // fourth clk edge that samples rst_n low is answered SLVERR, and a later one must wait for the reset's end.
  task automatic reset_access(input int cycles, input bit read, input bit late_phase, input int edge_index,
                              input logic [11:0] address, input logic [31:0] value,
                              input logic [31:0] reset_value);
    longint fall_cycle;
    longint release_cycle;
    longint taken_cycle;
    logic [1:0] response;
    logic [31:0] read_value;
    logic [31:0] check_value;
    logic [1:0] check_response;
    bit address_done;
    bit data_done;
    string access;
    string kind;
    string phase;
    kind = "write";
    if (read) begin
      kind = "read";
    end
    phase = "first";
    if (late_phase) begin
      phase = "second";
    end
    access = $sformatf("%s of %03h offered at control edge %0d of a core reset (%s phase)", kind, address,
                       edge_index, phase);
    wait_axi_idle();
    axi_hold = 1'b1;

    // Align the fall so that ctrl_clk rises with the first or the second edge that samples it
    ctrl_step();
    if (late_phase) begin
      @(negedge clk);
    end
    fall_cycle = cycle;
    release_cycle = -1;
    taken_cycle = -1;
    fork
      begin
        $display("[%0d] core reset for %0d cycles, %s", cycle, cycles, access);
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        core_reset_cycles = 0;
        rx_ready_seen = 1'b0;
        repeat (cycles) begin
          @(negedge clk);
          core_reset_cycles++;
          last_progress = cycle;
        end
        ctrl_step();
        release_cycle = cycle;
        rst_n = 1'b1;
        core_in_reset = 1'b0;
      end
      begin
        // Offer the access
        repeat (edge_index + (late_phase ? 1 : 0)) begin
          ctrl_step();
        end
        if (read) begin
          s_axil_araddr = address;
          s_axil_arvalid = 1'b1;
          read_outstanding = 1'b1;
          while (s_axil_arready !== 1'b1) begin
            ctrl_step();
          end
          taken_cycle = cycle + 1;
          ctrl_step();
          s_axil_arvalid = 1'b0;
          while (s_axil_rvalid !== 1'b1) begin
            ctrl_step();
          end
          read_value = s_axil_rdata;
          response = s_axil_rresp;
          ctrl_step();
          read_outstanding = 1'b0;
        end else begin
          s_axil_awaddr = address;
          s_axil_awvalid = 1'b1;
          s_axil_wdata = value;
          s_axil_wstrb = 4'hF;
          s_axil_wvalid = 1'b1;
          write_outstanding = 1'b1;
          address_done = 1'b0;
          data_done = 1'b0;
          while (!(address_done && data_done)) begin
            address_done = address_done || s_axil_awready === 1'b1;
            data_done = data_done || s_axil_wready === 1'b1;
            if (address_done && data_done) begin
              taken_cycle = cycle + 1;
            end
            ctrl_step();
            if (address_done) begin
              s_axil_awvalid = 1'b0;
            end
            if (data_done) begin
              s_axil_wvalid = 1'b0;
            end
          end
          while (s_axil_bvalid !== 1'b1) begin
            ctrl_step();
          end
          response = s_axil_bresp;
          ctrl_step();
          write_outstanding = 1'b0;
        end
        last_progress = cycle;
      end
    join

    // Judge the access by the edge that took it
    if (taken_cycle <= release_cycle) begin
      if (taken_cycle - fall_cycle > 4) begin
        fail($sformatf("%s taken at edge %0d of the reset", access, taken_cycle - fall_cycle));
      end else if (response !== 2'b10 || (read && read_value !== 32'd0)) begin
        fail($sformatf("%s taken at edge %0d of the reset answered %0d with %08h, expected SLVERR", access,
                       taken_cycle - fall_cycle, response, read ? read_value : 32'd0));
      end
    end else if (response !== 2'b00 || (read && read_value !== value)) begin
      fail($sformatf("%s taken after the reset answered %0d with %08h, expected OKAY", access, response,
                     read ? read_value : 32'd0));
    end
    if (taken_cycle <= release_cycle) begin
      $display("[%0d] %s taken at edge %0d, answered %0d", cycle, access, taken_cycle - fall_cycle, response);
    end else begin
      $display("[%0d] %s taken %0d cycles after the reset, answered %0d", cycle, access,
               taken_cycle - release_cycle, response);
    end

    // Restart the output check at the next segment
    current_segment++;
    if (current_segment >= segments) begin
      fail("more core resets than segments in the expected file");
      current_segment = segments - 1;
    end
    expected_pointer = segment_first[current_segment];
    inside_datagram = 1'b0;
    previous_valid = 1'b0;
    tx_frames_seen = 0;
    tx_datagrams_seen = 0;
    for (int i = 0; i < 1024; i++) begin
      last_read[i] = 32'd0;
    end

    // Read a written register back: the written value, or its reset value after SLVERR
    if (!read) begin
      axi_read(address, check_value, check_response);
      if (check_response !== 2'b00 || check_value !== (response === 2'b00 ? value : reset_value)) begin
        fail($sformatf("%s: register reads %08h (%0d) after it, expected %08h", access, check_value,
                       check_response, response === 2'b00 ? value : reset_value));
      end
    end else begin
      first_access();
    end
    axi_hold = 1'b0;
  endtask

  // Send one frame of the stimulus, or cut it with a core reset
  task automatic send_frame(input int length, input logic [15:0] user, input logic [15:0] flags, input int idle,
                            input int cut_after, input int reset_cycles);
    int beats;
    int number;
    longint accepted;
    number = rx_frame_number;
    rx_frame_number++;
    if (idle > 0) begin
      rx_axis_tvalid = 1'b0;
      repeat (idle) begin
        @(negedge clk);
        last_progress = cycle;
      end
    end
    beats = (length + 31) / 32;
    if (beats == 0) begin
      beats = 1;
    end
    if (number < MAX_RX_FRAMES) begin
      rx_measure[number] = (flags & FRAME_MEASURE) != 0;
    end
    for (int beat = 0; beat < beats; beat++) begin
      if (cut_after > 0 && beat == cut_after) begin
        $display("[%0d] frame %0d cut after %0d beats", cycle, number, beat);
        core_reset(reset_cycles, 1'b0, 12'd0, 32'd0, 0, 1'b0);
        return;
      end
      for (int k = 0; k < 32; k++) begin
        if (32 * beat + k < length) begin
          rx_axis_tdata[8*k +: 8] = rx_bytes[32 * beat + k];
          rx_axis_tkeep[k] = 1'b1;
        end else if (rx_tail_fill && beat == beats - 1 && k < 24) begin
          rx_axis_tdata[8*k +: 8] = rx_tail_bytes[8*k +: 8];
          rx_axis_tkeep[k] = 1'b0;
        end else begin
          rx_axis_tdata[8*k +: 8] = 8'h00;
          rx_axis_tkeep[k] = 1'b0;
        end
      end
      rx_axis_tuser = user;
      rx_axis_tlast = beat == beats - 1;
      rx_axis_tvalid = 1'b1;
      while (rx_axis_tready !== 1'b1) begin
        if (rx_strict && rx_ready_seen) begin
          fail($sformatf("rx_axis_tready low on beat %0d of frame %0d", beat, number));
        end
        @(negedge clk);
      end
      rx_ready_seen = 1'b1;
      accepted = cycle + 1;
      @(negedge clk);
      last_progress = cycle;
      if (number < MAX_RX_FRAMES) begin
        if (beat == 0) begin
          rx_first_cycle[number] = accepted;
          if (number > 0 && rx_measure[number - 1]) begin
            ingress_samples++;
            if (int'(accepted - rx_first_cycle[number - 1]) > ingress_figure) begin
              ingress_figure = int'(accepted - rx_first_cycle[number - 1]);
            end
          end
        end
        if (beat == beats - 1) begin
          rx_last_cycle[number] = accepted;
        end
      end
    end
    rx_axis_tvalid = 1'b0;
  endtask

  // Final drain and counter check
  task automatic final_check();
    logic [31:0] value;
    logic [31:0] drop_sum;
    logic [31:0] drops;
    logic [1:0] response;
    int remaining;
    wait_axi_idle();
    finishing = 1'b1;
    remaining = 0;
    for (int i = expected_pointer; i < segment_first[current_segment + 1]; i++) begin
      if ((frame_flags[i] & DATAGRAM_OPTIONAL) == 0) begin
        remaining++;
      end
    end
    if (remaining > 0) begin
      fail($sformatf("%0d expected output frames never came", remaining));
    end
    if (tx_length != 0 || inside_datagram) begin
      fail("output stopped inside a frame or datagram");
    end
    drop_sum = 32'd0;
    drops = 32'd0;
    for (int i = 0; i < counter_entries; i++) begin
      axi_read(counter_address[i], value, response);
      if (response !== 2'b00) begin
        fail($sformatf("counter read %03h answered %0d", counter_address[i], response));
      end
      $display("register %03h = %0d%s", counter_address[i], value,
               counter_exact[i] ? $sformatf(" (expected %0d)", counter_value[i]) : "");
      if (counter_exact[i] && value !== counter_value[i]) begin
        fail($sformatf("register %03h is %0d, the model gives %0d", counter_address[i], value, counter_value[i]));
      end
      if (counter_address[i] == ADDRESS_DROPS) begin
        drops = value;
      end else if (counter_address[i] > ADDRESS_DROPS && counter_address[i] <= 12'h140) begin
        drop_sum = drop_sum + value;
      end
      if (counter_address[i] == ADDRESS_TX_FRAMES && value != tx_frames_seen) begin
        fail($sformatf("TX_FRAMES %0d, but %0d frames were seen", value, tx_frames_seen));
      end
      if (counter_address[i] == ADDRESS_TX_DATAGRAMS && value != tx_datagrams_seen) begin
        fail($sformatf("TX_DATAGRAMS %0d, but %0d datagrams were seen", value, tx_datagrams_seen));
      end
    end
    if (drops !== drop_sum) begin
      fail($sformatf("DROPS %0d is not the sum %0d of the drop reasons", drops, drop_sum));
    end
  endtask

  // Stimulus sequencer
  task automatic run_stimulus();
    int pc;
    int length;
    int position;
    logic [319:0] word;
    logic [255:0] data;
    axi_command_t command;
    int count;
    pc = 0;
    while (pc < stimulus_lines) begin
      word = stimulus_memory[pc];
      data = word_data(word);
      case (word_op(word))
        OP_FRAME: begin
          length = int'(word_a(word));
          position = 0;
          pc++;
          while (word_op(stimulus_memory[pc]) != OP_SEND && pc < stimulus_lines) begin
            if (word_op(stimulus_memory[pc]) == OP_BYTES) begin
              for (int k = 0; k < int'(word_a(stimulus_memory[pc])); k++) begin
                rx_bytes[position] = word_data(stimulus_memory[pc])[8*k +: 8];
                position++;
              end
            end else if (word_op(stimulus_memory[pc]) == OP_PATTERN) begin
              for (int k = 0; k < int'(word_a(stimulus_memory[pc])); k++) begin
                rx_bytes[position] = pattern_byte(word_b(stimulus_memory[pc]), word_data(stimulus_memory[pc])[31:0] + k);
                position++;
              end
            end
            pc++;
          end
          if (position != length) begin
            fail($sformatf("stimulus frame at line %0d holds %0d bytes, header says %0d", pc, position, length));
          end
          rx_tail_fill = (word_b(word)[31:16] & FRAME_TAIL_LANES) != 0;
          rx_tail_bytes = data[255:64];
          send_frame(length, word_b(word)[15:0], word_b(word)[31:16], int'(data[15:0]), int'(data[31:16]),
                     int'(data[47:32]));
        end
        OP_WRITE: begin
          command = '0;
          command.kind = AXI_WRITE;
          command.address = word_a(word)[11:0];
          command.value = word_b(word);
          command.strobe = data[3:0];
          axi_post(command);
        end
        OP_READ: begin
          command = '0;
          command.kind = AXI_READ;
          command.address = word_a(word)[11:0];
          command.value = word_b(word);
          command.auxiliary = data[31:0];
          command.mode = data[35:32];
          axi_post(command);
        end
        OP_WRITE_READ: begin
          command = '0;
          command.kind = AXI_WRITE_READ;
          command.address = word_a(word)[11:0];
          command.value = word_b(word);
          command.auxiliary = data[31:0];
          axi_post(command);
        end
        OP_AXI_WAIT: begin
          rx_axis_tvalid = 1'b0;
          wait_axi_idle();
        end
        OP_IDLE: begin
          rx_axis_tvalid = 1'b0;
          repeat (int'(word_a(word))) begin
            @(negedge clk);
            last_progress = cycle;
          end
        end
        OP_WAIT_TX: begin
          rx_axis_tvalid = 1'b0;
          count = 0;
          for (int i = segment_first[current_segment]; i < segment_first[current_segment] + int'(word_a(word)); i++) begin
            if ((frame_flags[i] & DATAGRAM_OPTIONAL) == 0) begin
              count = i + 1;
            end
          end
          while (expected_pointer < count) begin
            @(negedge clk);
          end
          repeat (int'(word_b(word))) begin
            @(negedge clk);
            last_progress = cycle;
          end
          $display("[%0d] %0d output frames seen", cycle, tx_frames_seen);
        end
        OP_TREADY: begin
          tready_mode = word_a(word)[3:0];
        end
        OP_RX_STRICT: begin
          rx_strict = word_a(word)[0];
        end
        OP_EGRESS_RATE: begin
          egress_rate = word_a(word)[0];
        end
        OP_CORE_RESET: begin
          rx_axis_tvalid = 1'b0;
          core_reset(int'(word_a(word)), word_b(word)[0], data[43:32], data[31:0], int'(data[55:48]),
                     word_b(word)[1]);
        end
        OP_RESET_ACCESS: begin
          rx_axis_tvalid = 1'b0;
          reset_access(int'(word_a(word)), word_b(word)[0], word_b(word)[4], int'(word_b(word)[15:8]),
                       data[43:32], data[31:0], data[95:64]);
        end
        OP_CTRL_RESET: begin
          command = '0;
          command.kind = AXI_CTRL_RESET;
          command.mode = word_b(word)[3:0];
          command.address = data[43:32];
          command.value = data[31:0];
          command.delay = data[55:48];
          command.cycles = word_a(word)[15:0];
          axi_post(command);
        end
        default: begin
          fail($sformatf("unknown stimulus operation %02h at line %0d", word_op(word), pc));
        end
      endcase
      pc++;
    end
    rx_axis_tvalid = 1'b0;
  endtask

  // Main sequence
  initial begin
    errors = 0;
    started = 1'b0;
    finishing = 1'b0;
    core_in_reset = 1'b1;
    core_reset_cycles = 0;
    ctrl_in_reset = 1'b1;
    ctrl_reset_cycles = 0;
    rx_strict = 1'b0;
    rx_tail_fill = 1'b0;
    rx_tail_bytes = '0;
    rx_ready_seen = 1'b0;
    egress_rate = 1'b0;
    tready_mode = 4'd0;
    tready_low_cycle = 0;
    rx_frame_number = 0;
    ingress_figure = 0;
    ingress_samples = 0;
    egress_figure = 0;
    egress_samples = 0;
    latency_figure = 0;
    latency_samples = 0;
    marked_samples = 0;
    bound_samples = 0;
    backlog_datagram = 1'b0;
    backlog_last_datagram = 1'b0;
    backlog_open = 1'b0;
    backlog_samples = 0;
    rate_datagram = 1'b0;
    rate_last_datagram = 1'b0;
    rate_open = 1'b0;
    rate_samples = 0;
    tx_frames_seen = 0;
    tx_datagrams_seen = 0;
    expected_pointer = 0;
    inside_datagram = 1'b0;
    datagram_completer = 0;
    previous_valid = 1'b0;
    previous_first = 0;
    previous_length = 0;
    last_tx_cycle = -1;
    tx_frame_first = 0;
    tx_frame_tuser = 16'd0;
    current_segment = 0;
    axi_head = 0;
    axi_tail = 0;
    axi_active = 1'b0;
    axi_hold = 1'b0;
    read_outstanding = 1'b0;
    write_outstanding = 1'b0;
    responses_ignored = 1'b0;
    for (int i = 0; i < 1024; i++) begin
      last_read[i] = 32'd0;
    end
    for (int i = 0; i < MAX_RX_FRAMES; i++) begin
      rx_first_cycle[i] = -1;
      rx_last_cycle[i] = -1;
      rx_measure[i] = 1'b0;
    end
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    rx_axis_tdata = '0;
    rx_axis_tkeep = '0;
    rx_axis_tuser = '0;
    rx_axis_tlast = 1'b0;
    rx_axis_tvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // Read the cases from the project root unless a folder is given, as the ECO revision's bench does
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases/";
    end
    void'($urandom(seed));
    load_case();

    // Reset both domains, then access the registers at once
    repeat (16) begin
      @(negedge clk);
    end
    ctrl_step();
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    core_in_reset = 1'b0;
    ctrl_in_reset = 1'b0;
    last_progress = cycle;
    started = 1'b1;
    first_access();

    run_stimulus();
    final_check();
    check_latency_marks();
    check_latency_bound_marks();
    check_backlog_marks();
    check_rate_backlog_marks();
    if (test_name == "workload") begin
      if (ingress_samples == 0 || egress_samples == 0 || latency_samples == 0) begin
        fail($sformatf("workload figures not measured (%0d ingress, %0d egress, %0d latency samples)",
                       ingress_samples, egress_samples, latency_samples));
      end
      $display("FIGURE ingress_cycles_1500 %0d", ingress_figure);
      $display("FIGURE egress_cycles_1500 %0d", egress_figure);
      $display("FIGURE latency_cycles %0d", latency_figure);
    end
    $display("run %s: %0d cycles, %0d output frames, %0d errors", test_name, cycle, tx_frames_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end
    $finish;
  end

endmodule
