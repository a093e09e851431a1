// Back end: candidate store, enumerator, constant memory, linearized fit, chi-square and track output.
module back_end #(
  parameter int MULTS_PER_COLUMN = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  hold,

  // SETTINGS AND CONSTANT WRITES
  input  logic [31:0]           chi2_cut,
  input  logic                  constant_write_valid,
  input  logic [1:0]            constant_write_macro,
  input  logic [8:0]            constant_write_address,
  input  logic [63:0]           constant_write_data,
  output logic                  constant_write_done,

  // CANDIDATES FROM THE GATHER
  output logic                  slot_free,
  input  logic                  road_begin,
  input  logic [9:0]            road_pattern,
  input  logic [5:0]            road_sector,
  input  logic [4:0]            axial_write,
  input  logic [4:0][2:0]       axial_index,
  input  logic [4:0][13:0]      axial_position,
  input  logic [2:0][7:0]       point_write,
  input  logic [2:0][7:0][2:0]  point_axial_index,
  input  logic [2:0][13:0]      point_stereo,
  input  logic                  road_commit,
  input  logic [4:0][3:0]       candidate_count,
  input  logic                  road_truncated,
  input  logic                  marker_commit,
  input  logic [7:0]            event_road,
  input  logic [7:0]            event_axial,
  input  logic [7:0]            event_stereo,
  input  logic [3:0]            event_flags,
  output logic                  idle,

  // TRACKS
  output logic                  track_valid,
  input  logic                  track_ready,
  output logic                  track_last,
  output logic [63:0]           track_data,

  // SELF-TEST
  input  logic                  bist_access,
  input  logic                  bist_write,
  input  logic [8:0]            bist_address,
  input  logic                  bist_data,
  input  logic                  bist_expect,
  input  logic [2:0]            bist_enable,
  output logic [2:0]            bist_mismatch
);

  // CLOCKS
  logic store_clk;
  logic fit_clk;
  logic output_clk;
  logic store_enable;
  logic fit_enable;
  logic output_enable;

  // SLOTS
  logic                         write_slot;
  logic                         occupied;
  logic [1:0]                   release_slot;
  logic [1:0]                   slot_road;
  logic [1:0]                   slot_marker;
  logic [1:0][9:0]              slot_pattern;
  logic [1:0][5:0]              slot_sector;
  logic [1:0][4:0][3:0]         slot_count;
  logic [1:0]                   slot_truncated;
  logic [1:0][27:0]             slot_event;
  logic [1:0][191:0]            slot_word0;
  logic [1:0][191:0]            slot_word4;
  logic [1:0][4:0][7:0][13:0]   slot_axial;
  logic [1:0][2:0][7:0][2:0]    slot_point_axial;
  logic [1:0][2:0][7:0][13:0]   slot_point_stereo;

  // CONSTANT PORT
  logic                         fit_read;
  logic [5:0]                   fit_sector;
  logic [1:0]                   fit_word;
  logic                         prefetch_allowed;
  logic [1:0]                   prefetch_busy;
  logic                         capture_valid;
  logic                         capture_slot;
  logic                         capture_word4;
  logic [191:0]                 read_word;
  logic                         memory_busy;

  // ENUMERATOR AND FIT
  logic                                active;
  logic                                issue;
  logic [2:0]                          group;
  logic                                group_slot;
  logic [MULTS_PER_COLUMN-1:0][13:0]   group_coordinate;
  logic [23:0]                         sideband;
  logic [7:0][15:0]                    result;
  logic                                result_next;
  logic                                result_valid;
  logic                                fit_busy;
  logic                                chi_busy;
  logic                                record_done;
  logic                                record_pass;
  logic [127:0]                        record;

  // OUTPUT
  logic                         credit;
  logic                         output_busy;
  logic                         counting;
  logic                         road_done;
  logic                         road_done_truncated;
  logic                         road_done_cap;
  logic                         marker_done;
  logic [27:0]                  marker_event;

  // CLOCK GATES
  assign store_enable = road_begin | |axial_write | |point_write | road_commit | marker_commit
                      | occupied | active | memory_busy;

  assign fit_enable = active | fit_busy | chi_busy;

  assign output_enable = output_busy | counting | issue | road_done | marker_done;

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (fit_enable),
    .test_enable (test_enable),
    .gated_clk   (fit_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  // CANDIDATE STORE
  candidate_store u_store (
    .clk                (store_clk),
    .rst_n              (rst_n),
    .slot_free          (slot_free),
    .write_slot         (write_slot),
    .road_begin         (road_begin),
    .road_pattern       (road_pattern),
    .road_sector        (road_sector),
    .axial_write        (axial_write),
    .axial_index        (axial_index),
    .axial_position     (axial_position),
    .point_write        (point_write),
    .point_axial_index  (point_axial_index),
    .point_stereo       (point_stereo),
    .road_commit        (road_commit),
    .candidate_count    (candidate_count),
    .road_truncated     (road_truncated),
    .marker_commit      (marker_commit),
    .event_road         (event_road),
    .event_axial        (event_axial),
    .event_stereo       (event_stereo),
    .event_flags        (event_flags),
    .capture_valid      (capture_valid),
    .capture_slot       (capture_slot),
    .capture_word4      (capture_word4),
    .read_word          (read_word),
    .release_slot       (release_slot),
    .slot_road          (slot_road),
    .slot_marker        (slot_marker),
    .slot_pattern       (slot_pattern),
    .slot_sector        (slot_sector),
    .slot_count         (slot_count),
    .slot_truncated     (slot_truncated),
    .slot_event         (slot_event),
    .slot_word0         (slot_word0),
    .slot_word4         (slot_word4),
    .slot_axial         (slot_axial),
    .slot_point_axial   (slot_point_axial),
    .slot_point_stereo  (slot_point_stereo),
    .occupied           (occupied)
  );

  // ENUMERATOR
  enumerator #(.MULTS_PER_COLUMN(MULTS_PER_COLUMN)) u_enumerator (
    .clk                 (store_clk),
    .rst_n               (rst_n),
    .hold                (hold),
    .road_begin          (road_begin),
    .road_commit         (road_commit),
    .candidate_count     (candidate_count),
    .write_slot          (write_slot),
    .slot_road           (slot_road),
    .slot_marker         (slot_marker),
    .prefetch_busy       (prefetch_busy),
    .slot_pattern        (slot_pattern),
    .slot_sector         (slot_sector),
    .slot_count          (slot_count),
    .slot_truncated      (slot_truncated),
    .slot_event          (slot_event),
    .slot_axial          (slot_axial),
    .slot_point_axial    (slot_point_axial),
    .slot_point_stereo   (slot_point_stereo),
    .release_slot        (release_slot),
    .credit              (credit),
    .pipeline_busy       (fit_busy | chi_busy | counting),
    .active              (active),
    .issue               (issue),
    .group               (group),
    .group_slot          (group_slot),
    .group_coordinate    (group_coordinate),
    .sideband            (sideband),
    .fit_read            (fit_read),
    .fit_sector          (fit_sector),
    .fit_word            (fit_word),
    .prefetch_allowed    (prefetch_allowed),
    .road_done           (road_done),
    .road_done_truncated (road_done_truncated),
    .road_done_cap       (road_done_cap),
    .marker_done         (marker_done),
    .marker_event        (marker_event)
  );

  // CONSTANT MEMORY
  constant_memory u_constants (
    .clk                    (clk),
    .control_clk            (store_clk),
    .rst_n                  (rst_n),
    .test_enable            (test_enable),
    .hold                   (hold),
    .fit_read               (fit_read),
    .fit_sector             (fit_sector),
    .fit_word               (fit_word),
    .prefetch_allowed       (prefetch_allowed),
    .road_begin             (road_begin),
    .write_slot             (write_slot),
    .slot_sector            (slot_sector),
    .prefetch_busy          (prefetch_busy),
    .capture_valid          (capture_valid),
    .capture_slot           (capture_slot),
    .capture_word4          (capture_word4),
    .read_word              (read_word),
    .constant_write_valid   (constant_write_valid),
    .constant_write_macro   (constant_write_macro),
    .constant_write_address (constant_write_address),
    .constant_write_data    (constant_write_data),
    .constant_write_done    (constant_write_done),
    .busy                   (memory_busy),
    .bist_access            (bist_access),
    .bist_write             (bist_write),
    .bist_address           (bist_address),
    .bist_data              (bist_data),
    .bist_expect            (bist_expect),
    .bist_enable            (bist_enable),
    .bist_mismatch          (bist_mismatch)
  );

  // LINEARIZED FIT
  fit_array #(.MULTS_PER_COLUMN(MULTS_PER_COLUMN)) u_fit (
    .clk              (fit_clk),
    .rst_n            (rst_n),
    .group_valid      (active),
    .group            (group),
    .group_slot       (group_slot),
    .group_coordinate (group_coordinate),
    .read_word        (read_word),
    .slot_word0       (slot_word0),
    .slot_word4       (slot_word4),
    .result           (result),
    .result_next      (result_next),
    .result_valid     (result_valid),
    .busy             (fit_busy)
  );

  // CHI-SQUARE
  chi_square u_chi_square (
    .clk          (fit_clk),
    .rst_n        (rst_n),
    .chi2_cut     (chi2_cut),
    .result_next  (result_next),
    .result_valid (result_valid),
    .result       (result),
    .sideband     (sideband),
    .record_done  (record_done),
    .record_pass  (record_pass),
    .record       (record),
    .busy         (chi_busy)
  );

  // TRACK OUTPUT
  track_output u_output (
    .clk                 (output_clk),
    .rst_n               (rst_n),
    .hold                (hold),
    .track_valid         (track_valid),
    .track_ready         (track_ready),
    .track_last          (track_last),
    .track_data          (track_data),
    .record_done         (record_done),
    .record_pass         (record_pass),
    .record              (record),
    .issue               (issue),
    .road_done           (road_done),
    .road_done_truncated (road_done_truncated),
    .road_done_cap       (road_done_cap),
    .marker_done         (marker_done),
    .marker_event        (marker_event),
    .credit              (credit),
    .counting            (counting),
    .busy                (output_busy)
  );

  assign idle = ~occupied & ~output_busy;

endmodule
