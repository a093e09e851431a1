`timescale 1ns/1ps

module lemnos_tf_tb;

  localparam int STREAM_DEPTH   = 32768;
  localparam int BEAT_DEPTH     = 65536;
  localparam int MEMORY_DEPTH   = 4096;
  localparam int REGISTER_DEPTH = 256;
  localparam int STALL_LIMIT    = 60000;     // clk cycles without any transfer
  localparam int REALIGN_LIMIT  = 3;         // sequences after further core resets

  // Limits of the interface specification. The plusargs +latency_limit and
  // +fit_limit can only tighten them, to show that each check fails.
  // A road whose stereo scan the specification lets grow past the limit gets
  // that many cycles more, from allowance.hex. +latency_ceiling caps every
  // road as well, so that the check can be shown to fail on such a road.
  localparam int  LATENCY_LIMIT  = 28;       // clk cycles, one-combination road into an idle pipeline
  localparam real FIT_LIMIT      = 4.0;      // clk cycles per combination, saturated event

  localparam logic [9:0] ID       = 10'h000;
  localparam logic [9:0] CONTROL  = 10'h001;
  localparam logic [9:0] STATUS   = 10'h002;
  localparam logic [9:0] ERROR    = 10'h003;
  localparam logic [9:0] CHI2_CUT = 10'h004;
  localparam logic [9:0] WINDOW_0 = 10'h005;

  localparam logic [63:0] ID_VALUE       = 64'h4C54_4631;
  localparam logic [63:0] CUT_RESET      = 64'hFFFF_FFFF;
  localparam logic [63:0] WINDOW_RESET   = 64'h0040_FFC0;
  localparam logic [63:0] WINDOW_EMPTY   = 64'h8000_7FFF;
  localparam logic [31:0] IDCODE_VALUE   = 32'h14C5_403F;
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam logic [63:0] CORRUPTION     = 64'h5A3C_96E1_0F69_C3A5;

  // CLOCKS
  real  clk_period_ns = 8.695;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #3.1;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #11.3;
    forever #20 ring_clk = ~ring_clk;
  end

  initial begin
    #27.9;
    forever #20 tck = ~tck;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        axial_valid, axial_ready;
  logic [31:0] axial_data;
  logic        stereo_valid, stereo_ready;
  logic [31:0] stereo_data;
  logic        road_valid, road_ready;
  logic [15:0] road_data;
  logic        track_valid, track_ready, track_last;
  logic [63:0] track_data;
  logic [7:0]  ring_in_data, ring_out_data;
  logic        ring_in_frame, ring_out_frame;
  logic        tms, tdi, tdo;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_out;
  logic        axial_hold = 1'b1;
  logic        stereo_hold = 1'b1;
  logic        road_hold = 1'b1;

  lemnos_tf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axial_valid    (axial_valid),
    .axial_ready    (axial_ready),
    .axial_data     (axial_data),
    .stereo_valid   (stereo_valid),
    .stereo_ready   (stereo_ready),
    .stereo_data    (stereo_data),
    .road_valid     (road_valid),
    .road_ready     (road_ready),
    .road_data      (road_data),
    .track_valid    (track_valid),
    .track_ready    (track_ready),
    .track_last     (track_last),
    .track_data     (track_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // BENCH PARTS
  stream_driver #(.WIDTH(32), .DEPTH(STREAM_DEPTH)) axial_source (
    .clk (clk), .hold (axial_hold), .valid (axial_valid), .ready (axial_ready), .data (axial_data));

  stream_driver #(.WIDTH(32), .DEPTH(STREAM_DEPTH)) stereo_source (
    .clk (clk), .hold (stereo_hold), .valid (stereo_valid), .ready (stereo_ready), .data (stereo_data));

  stream_driver #(.WIDTH(16), .DEPTH(STREAM_DEPTH)) road_source (
    .clk (clk), .hold (road_hold), .valid (road_valid), .ready (road_ready), .data (road_data));

  track_checker #(.DEPTH(BEAT_DEPTH)) track_sink (
    .clk (clk), .rst_n (rst_n), .track_valid (track_valid), .track_ready (track_ready),
    .track_last (track_last), .track_data (track_data));

  ring_master ring (
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .ring_in_data (ring_in_data),
    .ring_in_frame (ring_in_frame), .ring_out_data (ring_out_data), .ring_out_frame (ring_out_frame));

  jtag_driver jtag (
    .tck (tck), .trst_n (trst_n), .tms (tms), .tdi (tdi), .tdo (tdo));

  // RUN STATE
  string  test_name = "regression";
  string  case_root = "tests/cases";
  string  case_dir;
  int     seed = 1;
  int     errors = 0;
  int     latency_limit = LATENCY_LIMIT;
  int     latency_ceiling = 32'h7FFF_FFFF;
  real    fit_limit = FIT_LIMIT;
  bit     monitors_on = 1'b0;
  string  passed_checks [0:31];
  int     passed_count = 0;

  logic [63:0] sizes [0:10+4*REALIGN_LIMIT-1];
  logic [63:0] memory_image [0:3*MEMORY_DEPTH-1];
  logic [63:0] register_image [0:2*REGISTER_DEPTH-1];
  int          memory_writes = 0;
  int          register_writes = 0;
  int          post_beats = 0;
  int          post_words [0:2];
  int          realign_count = 0;
  logic [7:0]  road_allowance [0:STREAM_DEPTH-1];

  task automatic step(input string message);
    $display("%0t %s: %s", $time, test_name, message);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("%0t ERROR %s", $time, message);
  endtask

  function automatic int total_errors();
    return errors + track_sink.errors + ring.errors + jtag.errors;
  endfunction

  // A named check is reported as passed only when the whole run passes.
  task automatic named_check(input string name, input bit condition, input string reason);
    if (condition) begin
      passed_checks[passed_count % 32] = name;
      passed_count++;
    end else begin
      fail($sformatf("check %s: %s", name, reason));
    end
  endtask

  task automatic finish_run();
    int total;
    total = total_errors();
    for (int i = 0; i < passed_count && i < 32; i++)
      if (total == 0)
        $display("CHECK %s ok", passed_checks[i]);
    $display("RESULT %s: %0d beats received, %0d errors (bench %0d, tracks %0d, ring %0d, tap %0d)",
             test_name, track_sink.received, total, errors, track_sink.errors, ring.errors, jtag.errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed in %s", total, test_name);
    end
    $finish;
  endtask

  // CASE FILES
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string case_file(input string name);
    return {case_dir, "/", name};
  endfunction

  task automatic load_case();
    case_dir = {case_root, "/", test_name};
    if (!file_exists(case_file("sizes.hex"))) begin
      fail({"no case files in ", case_dir});
      finish_run();
    end
    // Counts past the tenth are cleared first, as only reset_core lists further sequences.
    foreach (sizes[i])
      sizes[i] = '0;
    $readmemh(case_file("sizes.hex"), sizes);
    memory_writes   = int'(sizes[0]);
    register_writes = int'(sizes[1]);
    post_words[0]   = int'(sizes[6]);
    post_words[1]   = int'(sizes[7]);
    post_words[2]   = int'(sizes[8]);
    post_beats      = int'(sizes[9]);
    realign_count   = 0;
    while (realign_count < REALIGN_LIMIT && sizes[13 + 4 * realign_count] > 0)
      realign_count++;
    if (memory_writes > MEMORY_DEPTH || register_writes > REGISTER_DEPTH) begin
      fail("case too large for the bench");
      finish_run();
    end
    if (memory_writes > 0)
      $readmemh(case_file("memory.hex"), memory_image);
    if (register_writes > 0)
      $readmemh(case_file("registers.hex"), register_image);
    axial_source.load(case_file("axial.hex"), int'(sizes[2]));
    stereo_source.load(case_file("stereo.hex"), int'(sizes[3]));
    road_source.load(case_file("road.hex"), int'(sizes[4]));
    track_sink.load(case_file("expected.hex"), int'(sizes[5]));
    foreach (road_allowance[i])
      road_allowance[i] = '0;
    if (file_exists(case_file("allowance.hex")))
      $readmemh(case_file("allowance.hex"), road_allowance);
    $display("CASE %s: %0d memory writes, %0d register writes, %0d axial, %0d stereo, %0d road words, %0d beats",
             case_dir, memory_writes, register_writes, sizes[2], sizes[3], sizes[4], sizes[5]);
  endtask

  task automatic load_post_streams();
    if (post_beats == 0 || !file_exists(case_file("post_expected.hex"))) begin
      fail({"the case has no post-reset files in ", case_dir});
      finish_run();
    end
    axial_source.load(case_file("post_axial.hex"), post_words[0]);
    stereo_source.load(case_file("post_stereo.hex"), post_words[1]);
    road_source.load(case_file("post_road.hex"), post_words[2]);
    track_sink.load(case_file("post_expected.hex"), post_beats);
  endtask

  task automatic load_realign_streams(input int number);
    string prefix;
    int    group;
    prefix = $sformatf("realign_%0d_", number);
    group  = 10 + 4 * (number - 1);
    axial_source.load(case_file({prefix, "axial.hex"}), int'(sizes[group]));
    stereo_source.load(case_file({prefix, "stereo.hex"}), int'(sizes[group + 1]));
    road_source.load(case_file({prefix, "road.hex"}), int'(sizes[group + 2]));
    track_sink.load(case_file({prefix, "expected.hex"}), int'(sizes[group + 3]));
  endtask

  // EXPECTED RECORDS
  // Beat index just past the n-th end-of-event record (n from 1), or -1.
  function automatic int event_end(input int n);
    int seen;
    seen = 0;
    if (n == 0)
      return 0;
    for (int beat = 0; beat + 1 < track_sink.expected_beats; beat += 2)
      if (track_sink.is_end_of_event(beat)) begin
        seen++;
        if (seen == n)
          return beat + 2;
      end
    return -1;
  endfunction

  function automatic bit any_beat_bit(input int position, input bit end_of_event);
    for (int beat = 0; beat + 1 < track_sink.expected_beats; beat += 2)
      if (track_sink.expected[2*beat+1][63] == end_of_event && track_sink.expected[2*beat+1][position])
        return 1'b1;
    return 1'b0;
  endfunction

  // CLOCK TASKS
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_tck(input int count);
    repeat (count) @(posedge tck);
  endtask

  // RESETS
  // The resets start high for a few edges of every clock, so that each
  // reset synchronizer output is high before the reset falls. A two-state
  // simulator that starts it low would otherwise see no falling edge, and
  // registers behind a stopped gated clock would keep their start values.
  // Checks begin once the resets have acted.
  task automatic power_on();
    #130;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    #240;
    monitors_on       = 1'b1;
    track_sink.active = 1'b1;
    ring.active       = 1'b1;
    jtag.active       = 1'b1;
    #160;
    rst_n = 1'b1;
    #7.7;
    ring_rst_n = 1'b1;
    #5.3;
    trst_n = 1'b1;
    wait_ring(4);
    jtag.go_idle();
  endtask

  task automatic core_reset_pulse(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic tap_reset_pulse(input real length_ns);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  task automatic check_core_ports_low(input string moment);
    if (axial_ready !== 1'b0 || stereo_ready !== 1'b0 || road_ready !== 1'b0 || track_valid !== 1'b0)
      fail($sformatf("ready or valid not low %s: axial_ready %b stereo_ready %b road_ready %b track_valid %b",
                     moment, axial_ready, stereo_ready, road_ready, track_valid));
  endtask

  always @(negedge rst_n) begin
    #0.5;
    if (monitors_on)
      check_core_ports_low("at the fall of rst_n");
  end

  always @(posedge clk)
    if (monitors_on && !rst_n)
      check_core_ports_low("during core reset");

  // UNKNOWN OUTPUTS
  int core_out_edges = 0;
  always @(posedge clk) begin
    core_out_edges = rst_n ? core_out_edges + (core_out_edges < 8) : 0;
    if (monitors_on && core_out_edges >= 3 &&
        ((^{axial_ready, stereo_ready, road_ready, track_valid}) === 1'bx))
      fail($sformatf("unknown core output: axial_ready %b stereo_ready %b road_ready %b track_valid %b",
                     axial_ready, stereo_ready, road_ready, track_valid));
  end

  int tap_out_edges = 0;
  always @(posedge tck) begin
    tap_out_edges = trst_n ? tap_out_edges + (tap_out_edges < 8) : 0;
    if (monitors_on && tap_out_edges >= 3 && ((^(tdo)) === 1'bx))
      fail("tdo is unknown");
  end

  // WATCHDOG
  longint progress_last = -1;
  longint stall_cycles = 0;
  real    time_limit_us = 20000.0;

  always @(posedge clk) begin : watchdog
    longint progress;
    progress = axial_source.index + stereo_source.index + road_source.index + track_sink.received +
               ring.bytes_sent + jtag.bits_shifted;
    if (progress != progress_last) begin
      progress_last = progress;
      stall_cycles  = 0;
    end else begin
      stall_cycles++;
    end
    if (stall_cycles > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (axial %0d/%0d, stereo %0d/%0d, road %0d/%0d, beats %0d/%0d)",
                     STALL_LIMIT, axial_source.index, axial_source.count, stereo_source.index,
                     stereo_source.count, road_source.index, road_source.count,
                     track_sink.received, track_sink.expected_beats));
      finish_run();
    end
  end

  initial begin
    void'($value$plusargs("timeout_us=%f", time_limit_us));
    #(time_limit_us * 1000.0);
    fail($sformatf("watchdog: run longer than %0.0f us", time_limit_us));
    finish_run();
  end

  // RING ACCESS
  task automatic read_expect(input logic [9:0] address, input logic [63:0] value, input string what);
    logic [63:0] actual;
    ring.read_register(address, actual);
    if (actual !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, actual, value));
  endtask

  task automatic read_error_expect(input logic [63:0] value, input string what);
    read_expect(ERROR, value, what);
    ring.write_register(ERROR, 64'hF);
  endtask

  task automatic check_reset_registers(input string what);
    logic [63:0] status;
    read_expect(ID, ID_VALUE, what);
    read_expect(CONTROL, 64'h0, what);
    ring.read_register(STATUS, status);
    if (status[63:1] !== '0)
      fail($sformatf("%s: STATUS reads %h, expected no pending write", what, status));
    read_expect(ERROR, 64'h0, what);
    read_expect(CHI2_CUT, CUT_RESET, what);
    for (int s = 0; s < 3; s++)
      read_expect(WINDOW_0 + 10'(s), WINDOW_RESET, what);
  endtask

  task automatic wait_drained(input string what);
    logic [63:0] status;
    for (int i = 0; i < 600; i++) begin
      ring.read_register(STATUS, status);
      if (status[0] === 1'b1)
        return;
    end
    fail({"STATUS.drained never set ", what});
  endtask

  task automatic wait_write_done(input string what);
    logic [63:0] status;
    for (int i = 0; i < 6; i++) begin
      ring.read_register(STATUS, status);
      if (status[1] === 1'b0)
        return;
    end
    fail({"memory write still pending after 70 ring_clk cycles ", what});
  endtask

  task automatic send_memory_entry(input int entry, input logic [63:0] mask);
    ring.memory_write(memory_image[3*entry][2:0], memory_image[3*entry+1][9:0],
                      memory_image[3*entry+2] ^ mask);
  endtask

  task automatic load_memory(input int first, input int last, input logic [63:0] mask);
    for (int i = first; i < last; i++) begin
      send_memory_entry(i, mask);
      wait_write_done("during the memory load");
    end
  endtask

  task automatic apply_registers();
    for (int i = 0; i < register_writes; i++)
      ring.write_register(register_image[2*i][9:0], register_image[2*i+1]);
    ring.write_register(CONTROL, 64'h0);
    wait_ring(40);
  endtask

  task automatic configure();
    ring.write_register(CONTROL, 64'h1);
    wait_drained("before the memory load");
    load_memory(0, memory_writes, 64'h0);
    read_error_expect(64'h0, "after the memory load");
    apply_registers();
  endtask

  // Settings from the case equal the reset values, so a ring reset leaves
  // the core's behaviour unchanged.
  function automatic bit registers_at_reset_values();
    for (int i = 0; i < register_writes; i++) begin
      logic [9:0]  address;
      logic [31:0] value;
      address = register_image[2*i][9:0];
      value   = register_image[2*i+1][31:0];
      if (address == CHI2_CUT && value == CUT_RESET[31:0])
        continue;
      if (address >= WINDOW_0 && address <= WINDOW_0 + 2 && value == WINDOW_RESET[31:0])
        continue;
      if (address == CONTROL && value[0] == 1'b0)
        continue;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // STREAMS
  task automatic release_streams();
    axial_source.limit  = axial_source.count;
    stereo_source.limit = stereo_source.count;
    road_source.limit   = road_source.count;
    axial_hold  = 1'b0;
    stereo_hold = 1'b0;
    road_hold   = 1'b0;
  endtask

  task automatic hold_streams();
    axial_hold  = 1'b1;
    stereo_hold = 1'b1;
    road_hold   = 1'b1;
  endtask

  task automatic set_gaps(input int percent);
    axial_source.gap_percent  = percent;
    stereo_source.gap_percent = percent;
    road_source.gap_percent   = percent;
  endtask

  function automatic bit streams_done();
    return axial_source.index >= axial_source.count && stereo_source.index >= stereo_source.count &&
           road_source.index >= road_source.count;
  endfunction

  task automatic wait_traffic_done(input string what);
    while (!(track_sink.received >= track_sink.expected_beats && streams_done()))
      @(posedge clk);
    wait_clk(300);
    if (track_sink.received != track_sink.expected_beats)
      fail($sformatf("%s: %0d beats received, %0d expected", what, track_sink.received,
                     track_sink.expected_beats));
  endtask

  // Returns early when the design has stopped short of the target, so that a
  // wrong output fails the comparison instead of the watchdog.
  task automatic wait_beats(input int target);
    while (track_sink.received < target &&
           !(streams_done() && track_sink.cycle - track_sink.last_accept_cycle > 3000))
      @(posedge clk);
  endtask

  function automatic int stream_marker_end(input int stream, input int n);
    case (stream)
      0:       return axial_source.marker_end(n);
      1:       return stereo_source.marker_end(n);
      default: return road_source.marker_end(n);
    endcase
  endfunction

  function automatic int stream_markers(input int stream);
    case (stream)
      0:       return axial_source.markers;
      1:       return stereo_source.markers;
      default: return road_source.markers;
    endcase
  endfunction

  function automatic int stream_index(input int stream);
    case (stream)
      0:       return axial_source.index;
      1:       return stereo_source.index;
      default: return road_source.index;
    endcase
  endfunction

  function automatic logic [63:0] stream_word(input int stream, input int position);
    case (stream)
      0:       return axial_source.words[position];
      1:       return stereo_source.words[position];
      default: return road_source.words[position];
    endcase
  endfunction

  function automatic string stream_name(input int stream);
    case (stream)
      0:       return "axial";
      1:       return "stereo";
      2:       return "road";
      default: return "no";
    endcase
  endfunction

  task automatic set_limit(input int stream, input int limit);
    case (stream)
      0:       axial_source.limit = limit;
      1:       stereo_source.limit = limit;
      default: road_source.limit = limit;
    endcase
  endtask

  function automatic int count_markers(input int stream);
    int n;
    n = 0;
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      if (i >= (stream == 0 ? axial_source.count : stream == 1 ? stereo_source.count : road_source.count))
        break;
      if (stream == 0 ? axial_source.is_marker(i) : stream == 1 ? stereo_source.is_marker(i) :
          road_source.is_marker(i))
        n++;
    end
    return n;
  endfunction

  // WORKLOAD
  // With the cut passing everything and track_ready high, first beats of
  // the tracks of a saturated event leave at the fit's issue rate. The power
  // virus is the span from the first to the last track beat of those events.
  task automatic measure_fit_rate();
    int      first_beat;
    int      last_beat;
    int      tracks;
    int      saturated;
    real     worst;
    realtime virus_from;
    realtime virus_to;
    first_beat = -1;
    last_beat  = -1;
    tracks     = 0;
    saturated  = 0;
    worst      = 0.0;
    for (int beat = 0; beat + 1 < track_sink.expected_beats; beat += 2) begin
      logic [63:0] head;
      head = track_sink.beat_data(beat);
      if (!head[63]) begin
        if (first_beat < 0)
          first_beat = beat;
        last_beat = beat;
        tracks++;
      end else begin
        int roads;
        int combinations;
        roads        = int'(head[31:16]);
        combinations = int'(track_sink.expected[2*beat+3][31:0]);
        if (roads >= 2 && combinations == 64 * roads && tracks == combinations && head[15:0] == tracks) begin
          real rate;
          rate = real'(track_sink.accept_cycle[last_beat] - track_sink.accept_cycle[first_beat]) /
                 real'(tracks - 1);
          $display("EVENT %0d: %0d roads at the cap, %0d tracks, %0.3f cycles per combination",
                   head[55:48], roads, tracks, rate);
          if (rate > worst)
            worst = rate;
          if (saturated == 0)
            virus_from = track_sink.accept_time[first_beat];
          virus_to = track_sink.accept_time[last_beat + 1];
          saturated++;
        end
        first_beat = -1;
        tracks     = 0;
      end
    end
    if (saturated < 2) begin
      fail($sformatf("the workload holds %0d saturated events, at least two are needed", saturated));
    end else begin
      $display("FIGURE fit_cycles_per_combination %0.3f", worst);
      $display("FIGURE virus_from_ns %0.3f", virus_from);
      $display("FIGURE virus_to_ns %0.3f", virus_to);
      named_check("R2_fit_rate", worst <= fit_limit,
                  $sformatf("%0.3f cycles per combination, limit %0.3f", worst, fit_limit));
    end
  endtask

  task automatic run_workload();
    power_on();
    configure();
    release_streams();
    wait_traffic_done("workload");
    measure_fit_rate();
  endtask

  // LATENCY
  // Each road is offered alone once its event's clusters are in and the
  // output has been quiet, so it enters an idle pipeline.
  int    latency_worst = -1;
  int    latency_samples = 0;
  int    latency_over = 0;
  string latency_first_over = "";

  task automatic wait_output_quiet(input int quiet_cycles);
    while (track_sink.cycle - track_sink.last_accept_cycle < quiet_cycles)
      @(posedge clk);
  endtask

  task automatic offer_roads_singly();
    road_source.limit = 0;
    road_hold = 1'b0;
    while (road_source.index < road_source.count) begin
      int          position;
      logic [15:0] word;
      int          previous;
      int          waited;
      longint      accepted;
      position = road_source.index;
      word     = road_source.words[position][15:0];
      if (!word[15])
        while (axial_source.markers < road_source.markers + 1 ||
               stereo_source.markers < road_source.markers + 1)
          @(posedge clk);
      wait_clk(16);
      wait_output_quiet(40);
      previous = track_sink.received;
      road_source.limit = position + 1;
      while (road_source.index <= position)
        @(posedge clk);
      accepted = road_source.accept_cycle;
      if (!word[15]) begin
        waited = 0;
        while (track_sink.received < previous + 2 && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        wait_output_quiet(40);
        if (track_sink.received == previous + 2 && !track_sink.expected[2*previous+1][63]) begin
          int latency;
          int limit;
          latency = int'(track_sink.accept_cycle[previous + 1] - accepted);
          limit   = latency_limit + int'(road_allowance[position]);
          if (limit > latency_ceiling)
            limit = latency_ceiling;
          $display("LATENCY road %h: %0d cycles, limit %0d", word, latency, limit);
          if (track_sink.expected[2*previous+1][60:51] != word[9:0])
            fail($sformatf("latency road %h: track of pattern %h", word, track_sink.expected[2*previous+1][60:51]));
          latency_samples++;
          if (latency > latency_worst)
            latency_worst = latency;
          if (latency > limit) begin
            if (latency_over == 0)
              latency_first_over = $sformatf("road %h: %0d cycles, limit %0d", word, latency, limit);
            latency_over++;
          end
        end else begin
          fail($sformatf("latency road %h: %0d beats within 400 cycles, expected one track", word,
                         track_sink.received - previous));
        end
      end else if (road_source.markers > 1) begin
        waited = 0;
        while (track_sink.received < previous + 2 && waited < 400) begin
          @(posedge clk);
          waited++;
        end
      end
    end
  endtask

  task automatic run_latency(input bit full);
    power_on();
    configure();
    axial_source.limit  = axial_source.count;
    stereo_source.limit = stereo_source.count;
    axial_hold  = 1'b0;
    stereo_hold = 1'b0;
    offer_roads_singly();
    wait_traffic_done("latency");
    if (latency_samples == 0) begin
      fail("no one-combination road gave a latency");
    end else begin
      $display("LATENCY %0d one-combination roads, longest %0d cycles", latency_samples, latency_worst);
      $display("FIGURE road_latency_cycles %0d", latency_worst);
      named_check(full ? "SR2_latency_full_superstrips" : "R4_stereo_scan_latency", latency_over == 0,
                  $sformatf("%0d roads over their limit, first %s", latency_over, latency_first_over));
    end
  endtask

  // BACKPRESSURE AND REGRESSION
  task automatic run_paced(input int ready_mode, input int gap_percent, input string what);
    power_on();
    configure();
    track_sink.ready_mode = ready_mode;
    set_gaps(gap_percent);
    release_streams();
    wait_traffic_done(what);
  endtask

  // Positions in the upper superstrips and coefficients at both extremes.
  function automatic bit has_full_range();
    bit high_position;
    bit low_coefficient;
    bit high_coefficient;
    high_position    = 1'b0;
    low_coefficient  = 1'b0;
    high_coefficient = 1'b0;
    for (int i = 0; i < axial_source.count; i++)
      if (!axial_source.words[i][31] && axial_source.words[i][13:10] >= 4'd12)
        high_position = 1'b1;
    for (int i = 0; i < memory_writes; i++) begin
      int          macro;
      int          address;
      logic [191:0] word;
      macro   = int'(memory_image[3*i]) - 2;
      address = int'(memory_image[3*i+1]);
      if (macro != 0 || address % 8 > 3)
        continue;
      word = '0;
      for (int k = 0; k < memory_writes; k++)
        if (int'(memory_image[3*k+1]) == address && memory_image[3*k] >= 2 && memory_image[3*k] <= 4)
          word[64*(int'(memory_image[3*k]) - 2) +: 64] = memory_image[3*k+2];
      for (int f = 0; f < 16; f++) begin
        if (word[12*f +: 12] == 12'h800)
          low_coefficient = 1'b1;
        if (word[12*f +: 12] == 12'h7FF)
          high_coefficient = 1'b1;
      end
    end
    return high_position && low_coefficient && high_coefficient;
  endfunction

  task automatic check_full_range();
    if (has_full_range())
      named_check("R3_full_range", 1'b1, "");
    else
      $display("NOTE %s holds no position above 12288 or no coefficient at -2048 and 2047", test_name);
  endtask

  // STREAM SKEW
  // Each stream in turn runs a whole event ahead while the other two are
  // held at the start of the event before. A leader that cannot move (the
  // road stream waiting for its clusters) gives way after a quiet spell.
  task automatic run_streams_skew();
    int events;
    power_on();
    configure();
    axial_hold  = 1'b0;
    stereo_hold = 1'b0;
    road_hold   = 1'b0;
    events = count_markers(2);
    for (int s = 0; s < 3; s++)
      set_limit(s, stream_marker_end(s, 1));
    for (int e = 1; e <= events; e++) begin
      int leader;
      int idle;
      int last_index;
      leader = (e - 1) % 3;
      set_limit(leader, stream_marker_end(leader, e + 1));
      idle       = 0;
      last_index = stream_index(leader);
      while (stream_markers(leader) < e + 1 && stream_index(leader) < stream_marker_end(leader, e + 1) &&
             idle < 400) begin
        @(posedge clk);
        if (stream_index(leader) != last_index) begin
          last_index = stream_index(leader);
          idle       = 0;
        end else begin
          idle++;
        end
      end
      for (int s = 0; s < 3; s++)
        if (s != leader && stream_marker_end(s, e) > stream_index(s))
          set_limit(s, stream_marker_end(s, e));
      wait_clk(50);
    end
    for (int s = 0; s < 3; s++)
      set_limit(s, STREAM_DEPTH);
    wait_traffic_done("streams_skew");
    named_check("R1_bank_swap_deadlock", events - 1 >= 5,
                $sformatf("%0d events, five are needed for four bank swaps", events - 1));
  endtask

  // ERRORS AND CAPS
  function automatic int most_clusters_in_superstrip(input int stream);
    int most;
    int counts [0:127];
    most = 0;
    for (int i = 0; i < 128; i++)
      counts[i] = 0;
    for (int i = 0; i < (stream == 0 ? axial_source.count : stereo_source.count); i++) begin
      logic [63:0] word;
      word = stream == 0 ? axial_source.words[i] : stereo_source.words[i];
      if (word[31]) begin
        for (int k = 0; k < 128; k++)
          counts[k] = 0;
      end else begin
        counts[{word[30:28], word[13:10]}]++;
        if (counts[{word[30:28], word[13:10]}] > most)
          most = counts[{word[30:28], word[13:10]}];
      end
    end
    return most;
  endfunction

  function automatic int most_stereo_clusters_in_layer();
    int most;
    int counts [0:7];
    most = 0;
    for (int i = 0; i < 8; i++)
      counts[i] = 0;
    for (int i = 0; i < stereo_source.count; i++) begin
      logic [63:0] word;
      word = stereo_source.words[i];
      if (word[31]) begin
        for (int k = 0; k < 8; k++)
          counts[k] = 0;
      end else begin
        counts[word[30:28]]++;
        if (counts[word[30:28]] > most)
          most = counts[word[30:28]];
      end
    end
    return most;
  endfunction

  task automatic run_errors_caps();
    int full_superstrip;
    full_superstrip = most_clusters_in_superstrip(0);
    if (most_clusters_in_superstrip(1) > full_superstrip)
      full_superstrip = most_clusters_in_superstrip(1);
    run_paced(0, 0, "errors_caps");
    named_check("R5_candidate_limit", any_beat_bit(62, 1'b0) && any_beat_bit(62, 1'b1),
                "no track or end-of-event record with the truncation flag");
    named_check("combination_cap", any_beat_bit(61, 1'b0) && any_beat_bit(61, 1'b1),
                "no track or end-of-event record with the cap flag");
    named_check("cluster_errors", any_beat_bit(60, 1'b1) && any_beat_bit(59, 1'b1) &&
                any_beat_bit(58, 1'b1) && any_beat_bit(57, 1'b1),
                "the end-of-event records lack an order, overflow, layer or mismatch flag");
    named_check("R12_full_superstrip", full_superstrip >= 256,
                $sformatf("at most %0d clusters in one superstrip", full_superstrip));
    named_check("SR1_no_read_limit", most_stereo_clusters_in_layer() >= 40,
                "no stereo layer with 40 clusters");
    check_full_range();
  endtask

  // RING
  task automatic run_ring();
    logic [63:0] value;
    logic [63:0] cut;
    int          hold_index;
    int          hold_beats;
    int          road_pattern_entry;
    int          constant_entry;
    logic [63:0] status;
    bit          pending_checked;
    pending_checked = 1'b0;
    power_on();

    // REGISTER MAP
    step("register map");
    check_reset_registers("after reset");
    cut = {$urandom, $urandom};
    ring.write_register(CHI2_CUT, cut);
    read_expect(CHI2_CUT, {32'h0, cut[31:0]}, "CHI2_CUT written");
    for (int s = 0; s < 3; s++) begin
      value = {$urandom, $urandom};
      ring.write_register(WINDOW_0 + 10'(s), value);
      read_expect(WINDOW_0 + 10'(s), {32'h0, value[31:0]}, "WINDOW written");
    end
    ring.write_register(CONTROL, 64'hFFFF_FFFF_FFFF_FFFE);
    read_expect(CONTROL, 64'h0, "CONTROL written without pause");
    ring.write_register(CONTROL, '1);
    read_expect(CONTROL, 64'h1, "CONTROL written with pause");
    ring.write_register(CONTROL, 64'h0);
    read_expect(CONTROL, 64'h0, "CONTROL cleared");
    read_error_expect(64'h0, "after register writes");

    // Writes to the read-only registers leave them unchanged. Whether they
    // also count as refused commands is not stated, so ERROR is not judged.
    ring.write_register(ID, '1);
    read_expect(ID, ID_VALUE, "ID after a write");
    ring.write_register(ERROR, 64'hF);

    // REFUSED COMMANDS
    step("refused commands");
    read_expect(10'h008, 64'h0, "unused address 008");
    read_error_expect(64'h8, "read of an unused address");
    read_expect(10'h3FF, 64'h0, "unused address 3FF");
    read_error_expect(64'h8, "read of an unused address");
    ring.write_register(10'h2A5, '1);
    read_error_expect(64'h8, "write to an unused address");
    ring.send_command(8'd0, 1'b1, 3'd5, 10'h001, {$urandom, $urandom}, 11);
    read_error_expect(64'h8, "write to target 5");
    ring.send_command(8'd0, 1'b0, 3'd7, 10'h004, {$urandom, $urandom}, 11);
    read_error_expect(64'h8, "read of target 7");
    ring.send_command(8'd0, 1'b0, 3'd1, 10'h004, {$urandom, $urandom}, 11);
    read_error_expect(64'h8, "read of the pattern memory");
    ring.send_command(8'd0, 1'b0, 3'd3, 10'h011, {$urandom, $urandom}, 11);
    read_error_expect(64'h8, "read of a constant macro");

    // FRAME LENGTH
    ring.send_command(8'd0, 1'b1, 3'd0, CHI2_CUT, 64'h1234, 7);
    read_expect(CHI2_CUT, {32'h0, cut[31:0]}, "CHI2_CUT after a short frame");
    read_expect(ERROR, 64'h4, "short frame");
    ring.write_register(10'h155, 64'h0);
    read_expect(ERROR, 64'hC, "short frame and refused write");
    ring.write_register(ERROR, 64'h4);
    read_expect(ERROR, 64'h8, "ERROR bit 2 cleared alone");
    ring.write_register(ERROR, 64'h8);
    read_expect(ERROR, 64'h0, "ERROR bit 3 cleared");
    ring.send_command(8'd0, 1'b1, 3'd0, CHI2_CUT, 64'h5678, 1);
    read_error_expect(64'h4, "one-byte frame");
    ring.send_command(8'd0, 1'b1, 3'd0, CONTROL, 64'h1, 10);
    read_expect(CONTROL, 64'h0, "CONTROL after a ten-byte frame");
    read_error_expect(64'h4, "ten-byte frame");
    // The long frame writes the value already held, because whether its
    // first eleven bytes act is not stated.
    ring.send_command(8'd0, 1'b1, 3'd0, CHI2_CUT, {32'h0, cut[31:0]}, 15);
    read_expect(CHI2_CUT, {32'h0, cut[31:0]}, "CHI2_CUT after a long frame");
    read_error_expect(64'h4, "long frame");

    // FRAMES FOR OTHER CHIPS
    ring.send_command(8'd1, 1'b1, 3'd0, CHI2_CUT, 64'h0, 11);
    ring.send_command(8'd255, 1'b1, 3'd0, CONTROL, 64'h1, 11);
    ring.send_command(8'd3, 1'b0, 3'd0, ID, {$urandom, $urandom}, 11);
    ring.send_command(8'd2, 1'b0, 3'd0, 10'h3FF, {$urandom, $urandom}, 11);
    ring.send_command(8'd7, 1'b1, 3'd6, 10'h0FF, {$urandom, $urandom}, 11);
    read_expect(CHI2_CUT, {32'h0, cut[31:0]}, "CHI2_CUT after a frame for another chip");
    read_expect(CONTROL, 64'h0, "CONTROL after a frame for another chip");
    read_error_expect(64'h0, "frames for other chips");
    ring.write_register(CHI2_CUT, CUT_RESET);
    for (int s = 0; s < 3; s++)
      ring.write_register(WINDOW_0 + 10'(s), WINDOW_RESET);

    // MEMORY LOAD
    step("corrupted load and reload");
    // A corrupted image goes in first, so the tracks show that the second
    // load replaced every word.
    ring.write_register(CONTROL, 64'h1);
    wait_drained("before the memory load");
    load_memory(0, memory_writes, CORRUPTION);
    read_error_expect(64'h0, "after the corrupted load");
    wait_drained("before the reload");
    load_memory(0, memory_writes, 64'h0);
    read_error_expect(64'h0, "after the reload");

    step("back-to-back memory writes");
    back_to_back_writes();

    // Memory writes for another chip act nowhere, even while drained.
    if (memory_writes > 0)
      ring.send_command(8'd4, 1'b1, memory_image[2][2:0], memory_image[1][9:0], ~memory_image[2], 11);
    ring.read_register(STATUS, value);
    if (value[1] !== 1'b0)
      fail("a memory write for another chip is pending here");
    read_error_expect(64'h0, "memory write for another chip");

    // PENDING WRITE
    step("write while one is pending");
    // A core reset keeps the first write pending, so the second one meets it.
    road_pattern_entry = used_pattern_entry();
    constant_entry     = used_constant_entry();
    if (memory_writes >= 2 && road_pattern_entry >= 0) begin
      fork
        send_memory_entry(road_pattern_entry == 0 ? 1 : 0, 64'h0);
        begin
          @(ring.last_byte_sampled);
          #2.3;
          rst_n = 1'b0;
        end
      join
      ring.read_register(STATUS, status);
      if (status[1] !== 1'b1)
        fail("memory write not pending while the core is in reset");
      send_memory_entry(road_pattern_entry, ~64'h0);
      rst_n = 1'b1;
      wait_write_done("after the core reset");
      ring.read_register(ERROR, value);
      // Whether the core reads as drained while in reset is not stated. When
      // it does not, the refusal may give bit 0 instead.
      if (status[0] === 1'b1 && value[3:0] !== 4'h2)
        fail($sformatf("memory write while one is pending: ERROR reads %h", value));
      else if (status[0] !== 1'b1 && value[1] !== 1'b1)
        $display("NOTE write while one is pending: the core reads as not drained in reset, ERROR %h", value);
      pending_checked = status[0] === 1'b1 || value[1] === 1'b1;
      ring.write_register(ERROR, 64'hF);
      wait_drained("after the pending write");
    end
    apply_registers();

    // REFUSED WRITE DURING TRAFFIC
    step("traffic and a refused write");
    release_streams();
    while (road_source.index < 2)
      @(posedge clk);
    wait_ring(10);
    ring.read_register(STATUS, value);
    if (value[0] !== 1'b0)
      fail("STATUS.drained set with roads flowing");
    if (road_pattern_entry >= 0)
      send_memory_entry(road_pattern_entry, ~64'h0);
    ring.read_register(STATUS, value);
    if (value[1] !== 1'b0)
      fail("a refused memory write is pending");
    read_error_expect(64'h1, "memory write while not drained");

    // PAUSE IN MID-TRAFFIC
    step("pause in mid-traffic");
    // Records are held in the output, so the core cannot be drained when the
    // write after the pause arrives.
    wait_beats(track_sink.expected_beats * 2 / 5);
    track_sink.ready_low = 1'b1;
    for (int i = 0; i < 2000 && track_valid !== 1'b1; i++)
      @(posedge clk);
    ring.write_register(CONTROL, 64'h1);
    if (constant_entry >= 0)
      send_memory_entry(constant_entry, CORRUPTION);
    read_error_expect(64'h1, "memory write between pause and drained");
    track_sink.ready_low = 1'b0;
    wait_drained("after the pause in mid-traffic");
    hold_index = road_source.index;
    hold_beats = track_sink.received;
    if (road_source.markers >= 1 && !road_source.accepted_word[15])
      fail($sformatf("drained after road %h, not at an event boundary", road_source.accepted_word));
    if (event_end(road_source.markers - 1) != hold_beats)
      fail($sformatf("drained with %0d beats out, %0d expected after %0d events", hold_beats,
                     event_end(road_source.markers - 1), road_source.markers - 1));
    load_memory(0, memory_writes < 8 ? memory_writes : 8, CORRUPTION);
    load_memory(0, memory_writes < 8 ? memory_writes : 8, 64'h0);
    read_error_expect(64'h0, "reload after pause and drained");
    if (road_source.index != hold_index || track_sink.received != hold_beats)
      fail("roads accepted while paused and drained");
    ring.write_register(CONTROL, 64'h0);
    ring.send_command(8'd9, 1'b1, 3'd1, 10'h000, '0, 11);
    ring.send_command(8'd1, 1'b0, 3'd0, STATUS, {$urandom, $urandom}, 11);
    wait_traffic_done("ring");
    named_check("R8_write_in_traffic_refused", road_pattern_entry >= 0 && constant_entry >= 0,
                "no pattern or constant word used by the roads");
    named_check("SR6_write_between_pause_and_drained", 1'b1, "");
    if (back_to_back_accepted > 0)
      named_check("back_to_back_writes", 1'b1, "");
    else
      $display("NOTE no second write of a back-to-back pair was accepted");
    if (pending_checked)
      named_check("write_while_pending_refused", 1'b1, "");
    named_check("ring_forwarding", ring.frames_sent > 100, "");
  endtask

  // Each word goes in corrupted and then right, the second frame a few idle
  // bytes after the first. A second write that is accepted must complete as
  // any other, and one that is refused is sent again.
  int back_to_back_accepted = 0;

  task automatic back_to_back_writes();
    logic [63:0] value;
    int          entries [0:1];
    entries[0] = 0;
    entries[1] = used_pattern_entry();
    for (int k = 0; k < 2; k++) begin
      int entry;
      entry = entries[k];
      if (entry < 0 || entry >= memory_writes)
        continue;
      for (int gap = 1; gap <= 8; gap++) begin
        ring.memory_write_pair(memory_image[3*entry][2:0], memory_image[3*entry+1][9:0],
                               memory_image[3*entry+2] ^ CORRUPTION, memory_image[3*entry+2], gap);
        wait_write_done("after back-to-back writes");
        ring.read_register(ERROR, value);
        if (value[3:0] === 4'h0) begin
          back_to_back_accepted++;
        end else if (value[3:0] === 4'h2) begin
          ring.write_register(ERROR, 64'hF);
          send_memory_entry(entry, 64'h0);
          wait_write_done("after a refused back-to-back write");
        end else begin
          fail($sformatf("back-to-back writes %0d idle bytes apart: ERROR reads %h", gap, value));
        end
      end
    end
    read_error_expect(64'h0, "after the back-to-back writes");
  endtask

  // Memory entries that the last road of the case reads: its pattern, and
  // word 1 of its sector in K0.
  function automatic int used_pattern_entry();
    logic [9:0] pattern;
    int         k;
    k = road_source.count - 1;
    while (k >= 0 && road_source.words[k][15])
      k--;
    if (k < 0)
      return -1;
    pattern = road_source.words[k][9:0];
    for (int i = 0; i < memory_writes; i++)
      if (memory_image[3*i] == 1 && memory_image[3*i+1][9:0] == pattern)
        return i;
    return -1;
  endfunction

  function automatic int used_constant_entry();
    int         pattern;
    logic [5:0] sector;
    pattern = used_pattern_entry();
    if (pattern < 0)
      return -1;
    sector = memory_image[3*pattern+2][25:20];
    for (int i = 0; i < memory_writes; i++)
      if (memory_image[3*i] == 2 && memory_image[3*i+1][8:0] == {sector, 3'd1})
        return i;
    return -1;
  endfunction

  // CORE RESET
  // Resets land at offsets spread over the whole write transfer (the core
  // has it done within 20 ring_clk cycles). Each word was corrupted first,
  // so the tracks show that every write took effect.
  task automatic core_reset_write_sweep();
    int steps;
    steps = memory_writes < 24 ? memory_writes : 24;
    ring.write_register(CONTROL, 64'h1);
    wait_drained("before the memory load");
    load_memory(0, steps, CORRUPTION);
    load_memory(steps, memory_writes, 64'h0);
    for (int i = 0; i < steps; i++) begin
      wait_drained("before a write under core reset");
      fork
        send_memory_entry(i, 64'h0);
        begin
          @(ring.last_byte_sampled);
          #(1.7 + 33.7 * i);
          core_reset_pulse(160.0);
        end
      join
      wait_write_done("after a core reset");
    end
    read_error_expect(64'h0, "after the writes under core reset");
    apply_registers();
  endtask

  bit first_cycle_offered = 1'b0;

  task automatic core_reset_mid_traffic();
    int target;
    target = track_sink.expected_beats / 4 + $urandom_range(track_sink.expected_beats / 2);
    wait_beats(target);
    wait_clk($urandom_range(63));
    #($urandom_range(8000) / 1000.0);
    hold_streams();
    rst_n = 1'b0;
    $display("%0t core reset after %0d of %0d beats", $time, track_sink.received, track_sink.expected_beats);
    #20;
    load_post_streams();
    release_streams();
    #140;
    rst_n = 1'b1;

    // The core serves the cycle after its second edge, and a word is
    // offered on every stream by then.
    wait_clk(2);
    first_cycle_offered = axial_valid === 1'b1 && stereo_valid === 1'b1 && road_valid === 1'b1;
    @(posedge clk);
    $display("%0t first cycle after the core reset: ready axial %b stereo %b road %b",
             $time, axial_ready, stereo_ready, road_ready);
  endtask

  // REALIGNMENT AFTER FURTHER CORE RESETS
  // The stream whose first next event is behind another's, or -1.
  function automatic int stream_behind();
    logic [7:0] upcoming [0:2];
    for (int s = 0; s < 3; s++)
      upcoming[s] = 8'(stream_word(s, stream_marker_end(s, 1) - 1) + 1);
    for (int s = 0; s < 3; s++)
      for (int other = 0; other < 3; other++)
        if (8'(upcoming[other] - upcoming[s]) inside {[8'd1:8'd127]})
          return s;
    return -1;
  endfunction

  // First end-of-event record of a sequence, for its summary line
  logic [63:0] first_end_record = '0;
  bit          first_end_seen = 1'b0;

  always @(posedge clk)
    if (track_valid === 1'b1 && track_ready && !track_last && track_data[63] && !first_end_seen) begin
      first_end_record = track_data;
      first_end_seen   = 1'b1;
    end

  // Unlike wait_traffic_done this returns once nothing has moved for a while,
  // so that a sequence that stalls on a wrong pairing still lets the next one run.
  task automatic wait_done_or_stalled(input int quiet_cycles);
    longint last;
    int     idle;
    last = -1;
    idle = 0;
    while (!(track_sink.received >= track_sink.expected_beats && streams_done()) && idle < quiet_cycles) begin
      longint progress;
      @(posedge clk);
      progress = axial_source.index + stereo_source.index + road_source.index + track_sink.received;
      idle     = progress == last ? idle + 1 : 0;
      last     = progress;
    end
    wait_clk(300);
  endtask

  // The senders offer their first words while the core is in reset, so every
  // stream is offered back to back from the first cycle it is served.
  task automatic realign_after_resets(output bit [2:0] covered, output string failed);
    covered = '0;
    failed  = "";
    for (int n = 1; n <= realign_count; n++) begin
      int late;
      int errors_before;
      hold_streams();
      wait_clk(8);
      #2.9;
      rst_n = 1'b0;
      #20;
      load_realign_streams(n);
      late = stream_behind();
      if (late >= 0)
        covered[late] = 1'b1;
      step($sformatf("core reset with the %s stream behind", stream_name(late)));
      errors_before  = track_sink.errors;
      first_end_seen = 1'b0;
      release_streams();
      #140;
      rst_n = 1'b1;
      wait_done_or_stalled(2000);
      step($sformatf("%0d of %0d beats received, %0d wrong", track_sink.received, track_sink.expected_beats,
                     track_sink.errors - errors_before));
      if (first_end_seen)
        step($sformatf("first end of event: road %h axial %h stereo %h mismatch %b", first_end_record[55:48],
                       first_end_record[47:40], first_end_record[39:32], first_end_record[57]));
      if (track_sink.errors != errors_before || track_sink.received != track_sink.expected_beats) begin
        if (failed != "")
          failed = {failed, ", "};
        failed = {failed, stream_name(late)};
      end
    end
  endtask

  task automatic run_reset_core();
    bit [2:0] covered;
    string    failed;
    power_on();
    core_reset_write_sweep();
    release_streams();
    core_reset_mid_traffic();
    wait_traffic_done("reset_core after the reset");
    realign_after_resets(covered, failed);
    named_check("alignment_past_the_latest_stream", covered == 3'b111 && failed == "",
                covered != 3'b111 ? $sformatf("streams behind %b, each of the three is needed", covered) :
                {"wrong output with the ", failed, " stream behind"});
    named_check("R6_core_reset_in_memory_write", memory_writes > 0, "no memory writes");
    named_check("first_cycle_after_core_reset", first_cycle_offered, "no word offered in the first cycle");
    named_check("SR3_memory_kept_through_core_reset", 1'b1, "");
    named_check("SR4_alignment_after_core_reset", 1'b1, "");
    named_check("SR5_settings_after_core_reset", 1'b1, "");
  endtask

  // RING AND TAP RESETS
  task automatic read_bist_status(output logic [15:0] status);
    logic [3:0]  captured;
    logic [63:0] value;
    jtag.scan_ir(IR_MBIST_STATUS, captured);
    jtag.scan_dr(16, 64'h0, value);
    status = value[15:0];
  endtask

  // The TAP reset lands at each tck half cycle after the Update-DR that
  // requests a start. A run that did start is stopped by a core reset,
  // after which no run may be left busy or start on its own.
  task automatic tap_reset_start_sweep();
    int          started;
    logic [3:0]  captured;
    logic [63:0] value;
    logic [15:0] status;
    started = 0;
    for (int k = 0; k < 12; k++) begin
      jtag.scan_ir(IR_MBIST_CTRL, captured);
      fork
        jtag.scan_dr(1, 64'h1, value);
        begin
          @(jtag.update_dr);
          #(1.3 + 20.0 * k);
          tap_reset_pulse(160.0);
        end
      join
      jtag.go_idle();
      wait_tck(10);
      read_bist_status(status);
      if (status[2]) begin
        started++;
        #3.3;
        core_reset_pulse(160.0);
        wait_clk(10);
      end
      wait_tck(40);
      read_bist_status(status);
      if (status[2] !== 1'b0)
        fail($sformatf("self-test busy after a TAP reset at step %0d: status %h", k, status));
    end
    $display("TAP reset sweep: %0d of 12 start requests ran", started);
    core_reset_pulse(160.0);
    wait_clk(10);
  endtask

  // Each ring reset lands at its own offset from the end of a write of the
  // word the memory already holds, so a write done whole or cancelled whole
  // leaves the tracks unchanged.
  task automatic ring_reset_write_sweep();
    int steps;
    steps = memory_writes < 16 ? memory_writes : 16;
    for (int i = 0; i < steps; i++) begin
      ring.write_register(CHI2_CUT, 64'h0);
      ring.write_register(WINDOW_0 + 10'(i % 3), WINDOW_EMPTY);
      ring.write_register(CONTROL, 64'h1);
      wait_drained("before a write under ring reset");
      fork
        send_memory_entry(i, 64'h0);
        begin
          @(ring.last_byte_sampled);
          #(2.9 + 41.3 * i);
          ring_reset_pulse(160.0);
        end
      join
      // The next frame starts in the first cycle that the ring serves.
      wait_ring(2);
      if (i == steps - 1 || i % 4 == 0) begin
        check_reset_registers("after a ring reset");
      end else begin
        read_expect(CHI2_CUT, CUT_RESET, "after a ring reset");
        read_expect(CONTROL, 64'h0, "after a ring reset");
      end
    end
    wait_ring(40);
  endtask

  task automatic ring_reset_mid_traffic();
    if (post_beats > 0 || registers_at_reset_values()) begin
      int target;
      target = track_sink.expected_beats / 5 + $urandom_range(track_sink.expected_beats / 3);
      wait_beats(target);
      #($urandom_range(30000) / 1000.0);
      ring_reset_pulse(160.0);
      wait_ring(4);
      check_reset_registers("after a ring reset in mid-traffic");
    end else begin
      // The case sets its own cut or windows, which the ring reset undoes.
      // The reset is then placed at an event boundary and the settings are
      // written again before more roads go in.
      int boundary;
      int events_done;
      while (road_source.markers < 2 && !streams_done())
        @(posedge clk);
      boundary    = road_source.marker_end(road_source.markers + 1);
      events_done = road_source.markers;
      road_source.limit = boundary;
      while (road_source.index < boundary)
        @(posedge clk);
      wait_beats(event_end(events_done));
      wait_clk(50);
      ring_reset_pulse(160.0);
      wait_ring(4);
      check_reset_registers("after a ring reset at an event boundary");
      apply_registers();
      road_source.limit = road_source.count;
    end
  endtask

  task automatic tap_reset_mid_traffic();
    logic [3:0]  captured;
    logic [63:0] value;
    wait_beats(track_sink.expected_beats / 2);
    jtag.scan_ir(IR_IDCODE, captured);
    fork
      jtag.scan_dr(32, 64'h0, value);
      begin
        wait_tck(12);
        #3.7;
        tap_reset_pulse(160.0);
      end
    join
    jtag.go_idle();
    jtag.scan_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after a TAP reset reads %h", value[31:0]));
  endtask

  // A self-test started by a TAP reset alone would leave the memories at
  // zero, which the tracks would show.
  task automatic tap_reset_idle();
    logic [63:0] value;
    for (int k = 0; k < 4; k++) begin
      wait_tck(3 + 5 * k);
      #(7.1 * k);
      jtag.hold_mode(1'b1);
      tap_reset_pulse(160.0);
      // Leave Test-Logic-Reset in the first cycle that the TAP serves.
      wait_tck(2);
      jtag.clock_mode(1'b0);
      jtag.scan_dr(32, 64'h0, value);
      if (value[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE in the first cycle after a TAP reset reads %h", value[31:0]));
    end
  endtask

  // With post files the case gives the main output for any mix of written
  // and reset settings, and the post output for the reset values, which the
  // core must have taken from the ring reset in mid-traffic.
  task automatic run_reset_ring_tap();
    power_on();
    step("TAP resets in each cycle of a start");
    tap_reset_start_sweep();
    step("memory load");
    ring.write_register(CONTROL, 64'h1);
    wait_drained("before the memory load");
    load_memory(0, memory_writes, 64'h0);
    step("ring resets in each cycle of a memory write");
    ring_reset_write_sweep();
    apply_registers();
    tap_reset_idle();
    step("ring and TAP resets in mid-traffic");
    release_streams();
    fork
      ring_reset_mid_traffic();
      tap_reset_mid_traffic();
    join
    wait_traffic_done("reset_ring_tap");
    if (post_beats > 0) begin
      step("post streams with the reset values");
      load_post_streams();
      release_streams();
      wait_traffic_done("reset_ring_tap after the ring reset");
    end
    named_check("R6_ring_reset_in_memory_write", memory_writes > 0, "no memory writes");
    named_check("R6_tap_reset_in_start", 1'b1, "");
    if (post_beats > 0 || registers_at_reset_values())
      named_check("SR5_settings_after_ring_reset", 1'b1, "");
  endtask

  // ALL RESETS
  task automatic run_reset_all();
    real noise_ns;
    bit  unused;
    axial_source.noise    = 1'b1;
    stereo_source.noise   = 1'b1;
    road_source.noise     = 1'b1;
    ring.noise            = 1'b1;
    track_sink.ready_mode = 1;
    noise_ns = 1500.0 + $urandom_range(2000);
    // The scan pins are random too, and are low again before the resets.
    fork
      #(noise_ns);
      while ($realtime < noise_ns - 50.0)
        jtag.clock_bit(1'($urandom), 1'($urandom), unused);
      while ($realtime < noise_ns - 50.0) begin
        wait_clk($urandom_range(40, 4));
        scan_en   = 1'($urandom);
        test_mode = 1'($urandom);
      end
    join
    scan_en   = 1'b0;
    test_mode = 1'b0;
    axial_source.noise  = 1'b0;
    stereo_source.noise = 1'b0;
    road_source.noise   = 1'b0;
    ring.noise          = 1'b0;
    track_sink.ready_mode = 0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    #0.1;
    monitors_on       = 1'b1;
    track_sink.active = 1'b1;
    ring.active       = 1'b1;
    jtag.active       = 1'b1;
    #159.9;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    trst_n     = 1'b1;
    axial_source.rewind();
    stereo_source.rewind();
    road_source.rewind();
    wait_ring(4);
    jtag.go_idle();
    configure();
    release_streams();
    wait_traffic_done("reset_all");
    named_check("all_resets_from_random_state", 1'b1, "");
  endtask

  // SELF-TEST
  task automatic run_mbist();
    logic [3:0]  captured;
    logic [63:0] value;
    logic [15:0] status;
    logic [8:0]  pattern;
    real         start_time;
    real         busy_time;
    real         done_time;
    real         high_time;
    bit          done;
    bit          watching;
    power_on();

    // IDENTIFICATION AND BYPASS
    jtag.scan_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after Test-Logic-Reset reads %h", value[31:0]));
    jtag.scan_ir(IR_IDCODE, captured);
    if (captured !== 4'b0101)
      fail($sformatf("Capture-IR gives %b", captured));
    jtag.scan_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h", value[31:0]));
    foreach (pattern[i]) pattern[i] = 1'($urandom);
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS)
        continue;
      jtag.scan_ir(4'(code), captured);
      if (captured !== 4'b0101)
        fail($sformatf("Capture-IR gives %b", captured));
      jtag.scan_dr(9, {55'h0, pattern}, value);
      if (value[8:0] !== {pattern[7:0], 1'b0})
        fail($sformatf("BYPASS with code %b shifts %b out of %b", 4'(code), value[8:0], pattern));
    end

    // PAUSE STATES
    jtag.scan_ir_paused(IR_IDCODE, 2, captured);
    if (captured !== 4'b0101)
      fail($sformatf("Capture-IR through Pause-IR gives %b", captured));
    jtag.scan_dr_paused(32, 64'h0, 13, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR reads %h", value[31:0]));
    jtag.scan_ir_paused(IR_BYPASS, 3, captured);
    jtag.scan_dr_paused(9, {55'h0, pattern}, 4, value);
    if (value[8:0] !== {pattern[7:0], 1'b0})
      fail($sformatf("BYPASS through Pause-DR shifts %b out of %b", value[8:0], pattern));

    // STATUS BEFORE A RUN
    read_bist_status(status);
    if (status !== 16'h0)
      fail($sformatf("MBIST_STATUS before a run reads %h", status));
    jtag.scan_ir(IR_MBIST_CTRL, captured);
    jtag.scan_dr(1, 64'h0, value);
    if (value[0] !== 1'b0)
      fail("MBIST_CTRL captures a start request before any");
    read_bist_status(status);
    if (status !== 16'h0)
      fail($sformatf("MBIST_STATUS after writing 0 to MBIST_CTRL reads %h", status));

    // RUN
    jtag.scan_ir(IR_MBIST_CTRL, captured);
    fork
      jtag.scan_dr(1, 64'h1, value);
      begin
        @(jtag.update_dr);
        start_time = $realtime;
      end
    join
    done      = 1'b0;
    done_time = 0.0;
    busy_time = start_time;
    watching  = 1'b1;
    // The first ready seen high after the start must come after the last
    // status capture that still read busy.
    high_time = -1.0;
    fork
      begin
        wait_clk(100);
        while (watching && high_time < 0.0) begin
          @(posedge clk);
          if (axial_ready || stereo_ready || road_ready || track_valid)
            high_time = $realtime;
        end
      end
      begin
        jtag.scan_ir(IR_MBIST_STATUS, captured);
        for (int poll = 0; poll < 400 && !done; poll++) begin
          jtag.scan_dr(16, 64'h0, value);
          status = value[15:0];
          if (status[2] && !status[0]) begin
            busy_time = jtag.capture_dr_time;
          end else if (status[0] && !status[2]) begin
            done      = 1'b1;
            done_time = jtag.capture_dr_time;
          end else begin
            fail($sformatf("MBIST_STATUS during the run reads %h", status));
          end
          // A second start while busy must be ignored, so the run keeps
          // its length.
          if (poll == 50) begin
            jtag.scan_ir(IR_MBIST_CTRL, captured);
            jtag.scan_dr(1, 64'h1, value);
            jtag.scan_ir(IR_MBIST_STATUS, captured);
          end
        end
        watching = 1'b0;
      end
    join
    if (!done) begin
      fail("the self-test never finished");
    end else begin
      real busy_cycles;
      real done_cycles;
      busy_cycles = (busy_time - start_time) / clk_period_ns;
      done_cycles = (done_time - start_time) / clk_period_ns;
      $display("SELF-TEST busy at %0.0f cycles, done by %0.0f cycles, status %h", busy_cycles, done_cycles, status);
      if (status !== 16'h0001)
        fail($sformatf("MBIST_STATUS at the end reads %h, expected done and pass", status));
      if (done_cycles < 20480.0 || busy_cycles > 21500.0)
        fail($sformatf("self-test run between %0.0f and %0.0f cycles", busy_cycles, done_cycles));
      if (high_time >= 0.0 && high_time < busy_time)
        fail($sformatf("a ready or track_valid is high %0.0f cycles into the self-test",
                       (high_time - start_time) / clk_period_ns));
    end

    // TRAFFIC AFTER THE RUN
    #5.1;
    core_reset_pulse(160.0);
    wait_clk(10);
    configure();
    release_streams();
    wait_traffic_done("mbist");
    named_check("R11_bist_per_row", done, "");
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("latency_ceiling=%d", latency_ceiling));
    void'($value$plusargs("fit_limit=%f", fit_limit));
    if (latency_limit > LATENCY_LIMIT || fit_limit > FIT_LIMIT)
      fail($sformatf("limits %0d cycles and %0.3f cycles per combination are above the specification's",
                     latency_limit, fit_limit));
    $display("RUN %s seed %0d clk period %0.3f ns", test_name, seed, clk_period_ns);
    load_case();
    if (test_name == "workload")
      run_workload();
    else if (test_name == "latency")
      run_latency(1'b0);
    else if (test_name == "latency_full")
      run_latency(1'b1);
    else if (test_name == "backpressure")
      run_paced(2, 30, "backpressure");
    else if (test_name == "streams_skew")
      run_streams_skew();
    else if (test_name == "errors_caps")
      run_errors_caps();
    else if (test_name == "ring")
      run_ring();
    else if (test_name == "reset_core")
      run_reset_core();
    else if (test_name == "reset_ring_tap")
      run_reset_ring_tap();
    else if (test_name == "reset_all")
      run_reset_all();
    else if (test_name == "mbist")
      run_mbist();
    else if (test_name == "regression") begin
      run_paced(1, 15, "regression");
      check_full_range();
    end else
      fail({"unknown test ", test_name});
    finish_run();
  end

endmodule
