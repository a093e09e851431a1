// Lemnos-TF space-point track finder.
module lemnos_tf #(
  parameter int MULTS_PER_COLUMN = 2
) (
  // CORE CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // CLUSTER AND ROAD STREAMS
  input  logic        axial_valid,
  output logic        axial_ready,
  input  logic [31:0] axial_data,
  input  logic        stereo_valid,
  output logic        stereo_ready,
  input  logic [31:0] stereo_data,
  input  logic        road_valid,
  output logic        road_ready,
  input  logic [15:0] road_data,

  // TRACKS
  output logic        track_valid,
  input  logic        track_ready,
  output logic        track_last,
  output logic [63:0] track_data,

  // REGISTER RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // TEST ACCESS PORT
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_rst_sync_n;
  logic tap_rst_n;

  reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_rst_sync_n)
  );

  reset_sync u_tap_reset (
    .clk         (tck),
    .reset_in_n  (trst_n),
    .test_mode   (test_mode),
    .reset_out_n (tap_rst_n)
  );

  // SETTINGS AND MEMORY WRITES FROM THE RING
  logic        settings_valid;
  logic        pause;
  logic [31:0] chi2_cut;
  logic [47:0] window_low;      // three signed 16-bit bounds, stereo layer 0 in bits 15:0
  logic [47:0] window_high;
  logic        mem_write_valid;
  logic [2:0]  mem_write_target; // 1 pattern, 2 to 4 constant macros K0 to K2
  logic [9:0]  mem_write_address;
  logic [63:0] mem_write_data;
  logic        pattern_write_done;
  logic        constant_write_done;
  logic        drained;

  // SELF-TEST BUSES
  logic        bist_busy;
  logic        bist_access;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic        bist_data;
  logic        bist_expect;
  logic [12:0] bist_enable;     // A0 to A4, S0 to S2, P0, P1, K0 to K2
  logic [12:0] bist_mismatch;

  // GATHER TO CANDIDATE STORE
  logic                slot_free;
  logic                road_begin;
  logic [9:0]          road_pattern;
  logic [5:0]          road_sector;
  logic [4:0]          axial_write;
  logic [4:0][2:0]     axial_index;
  logic [4:0][13:0]    axial_position;
  logic [2:0][7:0]     point_write;
  logic [2:0][7:0][2:0] point_axial_index;
  logic [2:0][13:0]    point_stereo;
  logic                road_commit;
  logic [4:0][3:0]     candidate_count;
  logic                road_truncated;
  logic                marker_commit;
  logic [7:0]          event_road;
  logic [7:0]          event_axial;
  logic [7:0]          event_stereo;
  logic [3:0]          event_flags;  // order, overflow, bad layer, mismatch

  logic front_stopped;
  logic front_idle;
  logic back_idle;

  logic axial_ready_core;
  logic stereo_ready_core;
  logic road_ready_core;
  logic track_valid_core;

  // FRONT END
  front_end u_front (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .hold                (bist_busy),
    .settings_valid      (settings_valid),
    .pause               (pause),
    .window_low          (window_low),
    .window_high         (window_high),
    .axial_valid         (axial_valid),
    .axial_ready         (axial_ready_core),
    .axial_data          (axial_data),
    .stereo_valid        (stereo_valid),
    .stereo_ready        (stereo_ready_core),
    .stereo_data         (stereo_data),
    .road_valid          (road_valid),
    .road_ready          (road_ready_core),
    .road_data           (road_data),
    .pattern_write_valid (mem_write_valid && mem_write_target == 3'd1),
    .pattern_write_address (mem_write_address),
    .pattern_write_data  (mem_write_data),
    .pattern_write_done  (pattern_write_done),
    .slot_free           (slot_free),
    .road_begin          (road_begin),
    .road_pattern        (road_pattern),
    .road_sector         (road_sector),
    .axial_write         (axial_write),
    .axial_index         (axial_index),
    .axial_position      (axial_position),
    .point_write         (point_write),
    .point_axial_index   (point_axial_index),
    .point_stereo        (point_stereo),
    .road_commit         (road_commit),
    .candidate_count     (candidate_count),
    .road_truncated      (road_truncated),
    .marker_commit       (marker_commit),
    .event_road          (event_road),
    .event_axial         (event_axial),
    .event_stereo        (event_stereo),
    .event_flags         (event_flags),
    .stopped             (front_stopped),
    .idle                (front_idle),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_data           (bist_data),
    .bist_expect         (bist_expect),
    .bist_enable         (bist_enable[9:0]),
    .bist_mismatch       (bist_mismatch[9:0])
  );

  // BACK END
  back_end #(.MULTS_PER_COLUMN(MULTS_PER_COLUMN)) u_back (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .hold                (bist_busy),
    .chi2_cut            (chi2_cut),
    .constant_write_valid (mem_write_valid && mem_write_target >= 3'd2 && mem_write_target <= 3'd4),
    .constant_write_macro (mem_write_target[1:0] ^ 2'b10),
    .constant_write_address (mem_write_address[8:0]),
    .constant_write_data (mem_write_data),
    .constant_write_done (constant_write_done),
    .slot_free           (slot_free),
    .road_begin          (road_begin),
    .road_pattern        (road_pattern),
    .road_sector         (road_sector),
    .axial_write         (axial_write),
    .axial_index         (axial_index),
    .axial_position      (axial_position),
    .point_write         (point_write),
    .point_axial_index   (point_axial_index),
    .point_stereo        (point_stereo),
    .road_commit         (road_commit),
    .candidate_count     (candidate_count),
    .road_truncated      (road_truncated),
    .marker_commit       (marker_commit),
    .event_road          (event_road),
    .event_axial         (event_axial),
    .event_stereo        (event_stereo),
    .event_flags         (event_flags),
    .idle                (back_idle),
    .track_valid         (track_valid_core),
    .track_ready         (track_ready),
    .track_last          (track_last),
    .track_data          (track_data),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_data           (bist_data),
    .bist_expect         (bist_expect),
    .bist_enable         (bist_enable[12:10]),
    .bist_mismatch       (bist_mismatch[12:10])
  );

  assign drained = front_stopped & front_idle & back_idle;

  // PORT HANDSHAKES IN RESET
  // The raw reset drops every ready and valid at once, before the
  // synchronized reset reaches the core.
  assign axial_ready  = axial_ready_core  & rst_n;
  assign stereo_ready = stereo_ready_core & rst_n;
  assign road_ready   = road_ready_core   & rst_n;
  assign track_valid  = track_valid_core  & rst_n;

  // REGISTER RING
  ring_interface u_ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_sync_n),
    .ring_in_data        (ring_in_data),
    .ring_in_frame       (ring_in_frame),
    .ring_out_data       (ring_out_data),
    .ring_out_frame      (ring_out_frame),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .drained             (drained),
    .settings_valid      (settings_valid),
    .pause               (pause),
    .chi2_cut            (chi2_cut),
    .window_low          (window_low),
    .window_high         (window_high),
    .mem_write_valid     (mem_write_valid),
    .mem_write_target    (mem_write_target),
    .mem_write_address   (mem_write_address),
    .mem_write_data      (mem_write_data),
    .mem_write_done      (pattern_write_done | constant_write_done)
  );

  // TEST ACCESS PORT AND SELF-TEST
  logic        tap_start_request;
  logic        tap_start_acknowledge;
  logic [15:0] bist_status;

  jtag_tap u_tap (
    .tck                 (tck),
    .trst_n              (tap_rst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .start_request       (tap_start_request),
    .start_acknowledge   (tap_start_acknowledge),
    .bist_status         (bist_status)
  );

  mbist_controller u_mbist (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .start_request       (tap_start_request),
    .start_acknowledge   (tap_start_acknowledge),
    .status              (bist_status),
    .busy                (bist_busy),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_data           (bist_data),
    .bist_expect         (bist_expect),
    .bist_enable         (bist_enable),
    .bist_mismatch       (bist_mismatch)
  );

  // SCAN
  // The chains are stitched after synthesis, which replaces this tie.
  assign scan_out = 8'h00;

endmodule
