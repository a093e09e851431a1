// Front end: cluster inputs, hit buffers, road lookup and space points.
module front_end (
  input  logic                 clk,
  // The cluster readies also take the reset as data, to stay low until the
  // core leaves reset.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                 test_enable,
  input  logic                 hold,

  // SETTINGS
  input  logic                 settings_valid,
  input  logic                 pause,
  input  logic [47:0]          window_low,
  input  logic [47:0]          window_high,

  // STREAMS
  input  logic                 axial_valid,
  output logic                 axial_ready,
  input  logic [31:0]          axial_data,
  input  logic                 stereo_valid,
  output logic                 stereo_ready,
  input  logic [31:0]          stereo_data,
  input  logic                 road_valid,
  output logic                 road_ready,
  input  logic [15:0]          road_data,

  // PATTERN WRITES
  input  logic                 pattern_write_valid,
  input  logic [9:0]           pattern_write_address,
  input  logic [63:0]          pattern_write_data,
  output logic                 pattern_write_done,

  // CANDIDATE STORE
  input  logic                 slot_free,
  output logic                 road_begin,
  output logic [9:0]           road_pattern,
  output logic [5:0]           road_sector,
  output logic [4:0]           axial_write,
  output logic [4:0][2:0]      axial_index,
  output logic [4:0][13:0]     axial_position,
  output logic [2:0][7:0]      point_write,
  output logic [2:0][7:0][2:0] point_axial_index,
  output logic [2:0][13:0]     point_stereo,
  output logic                 road_commit,
  output logic [4:0][3:0]      candidate_count,
  output logic                 road_truncated,
  output logic                 marker_commit,
  output logic [7:0]           event_road,
  output logic [7:0]           event_axial,
  output logic [7:0]           event_stereo,
  output logic [3:0]           event_flags,

  // STATUS
  output logic                 stopped,
  output logic                 idle,

  // SELF-TEST
  input  logic                 bist_access,
  input  logic                 bist_write,
  input  logic [8:0]           bist_address,
  input  logic                 bist_data,
  input  logic                 bist_expect,
  input  logic [9:0]           bist_enable,     // A0 to A4, S0 to S2, P0, P1
  output logic [9:0]           bist_mismatch
);

  // ALIGNMENT
  logic [2:0]      head_valid;       // axial, stereo, road
  logic [2:0]      head_marker;
  logic [2:0][7:0] head_event;
  logic [2:0]      discard;
  logic [2:0]      run;

  // BANKS
  logic [1:0]      marker_take;
  logic [1:0]      order_error;
  logic [1:0]      overflow_error;
  logic [1:0]      layer_error;
  logic [1:0]      stream_bank;
  logic [1:0]      stream_blocked;
  logic [1:0]      index_copy;
  logic            release_bank;
  logic            road_bank;
  logic            bank_full;
  logic [7:0]      bank_event_axial;
  logic [7:0]      bank_event_stereo;
  logic [2:0]      bank_errors;

  // CLUSTER WRITES
  logic [4:0]      axial_write_valid;
  logic [4:0]      axial_write_taken;
  logic [13:0]     axial_write_position;
  logic [4:0]      axial_order_error;
  logic [4:0]      axial_overflow_error;
  logic [2:0]      stereo_write_valid;
  logic [2:0]      stereo_write_taken;
  logic [13:0]     stereo_write_position;
  logic [2:0]      stereo_order_error;
  logic [2:0]      stereo_overflow_error;

  // ROADS
  logic            pattern_read;
  logic [9:0]      pattern_number;
  logic [63:0]     pattern_word;
  logic            launch;
  logic            gather_busy;

  // HIT-BUFFER PORTS OF THE GATHER
  logic [4:0][4:0]  axial_lookup_superstrip;
  logic [4:0][8:0]  axial_lookup_start;
  logic [4:0][3:0]  axial_size_superstrip;
  logic [4:0][8:0]  axial_size_end;
  logic [4:0]       axial_read_valid;
  logic [4:0][8:0]  axial_read_address;
  logic [4:0][13:0] axial_read_position;
  logic [2:0][4:0]  stereo_lookup_superstrip;
  logic [2:0][8:0]  stereo_lookup_start;
  logic [2:0][8:0]  stereo_lookup_next;
  logic [2:0][8:0]  stereo_lookup_count;
  logic [2:0]       stereo_read_valid;
  logic [2:0][8:0]  stereo_read_address;
  logic [2:0][13:0] stereo_read_position;
  logic [2:0][13:0] stereo_read_copy;

  // CLUSTER INPUTS
  cluster_input #(.LAYERS(5)) u_axial_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .in_valid       (axial_valid),
    .in_ready       (axial_ready),
    .in_data        (axial_data),
    .head_valid     (head_valid[0]),
    .head_marker    (head_marker[0]),
    .head_event     (head_event[0]),
    .discard        (discard[0]),
    .run            (run[0]),
    .blocked        (stream_blocked[0]),
    .marker_take    (marker_take[0]),
    .layer_error    (layer_error[0]),
    .write_valid    (axial_write_valid),
    .write_position (axial_write_position),
    .write_taken    (axial_write_taken)
  );

  cluster_input #(.LAYERS(3)) u_stereo_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .in_valid       (stereo_valid),
    .in_ready       (stereo_ready),
    .in_data        (stereo_data),
    .head_valid     (head_valid[1]),
    .head_marker    (head_marker[1]),
    .head_event     (head_event[1]),
    .discard        (discard[1]),
    .run            (run[1]),
    .blocked        (stream_blocked[1]),
    .marker_take    (marker_take[1]),
    .layer_error    (layer_error[1]),
    .write_valid    (stereo_write_valid),
    .write_position (stereo_write_position),
    .write_taken    (stereo_write_taken)
  );

  event_align u_align (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_valid  (head_valid),
    .head_marker (head_marker),
    .head_event  (head_event),
    .discard     (discard),
    .run         (run)
  );

  // BANK STATE
  assign order_error    = {|stereo_order_error, |axial_order_error};
  assign overflow_error = {|stereo_overflow_error, |axial_overflow_error};

  bank_control u_banks (
    .clk            (clk),
    .rst_n          (rst_n),
    .marker_take    (marker_take),
    .marker_event   (head_event[1:0]),
    .order_error    (order_error),
    .overflow_error (overflow_error),
    .layer_error    (layer_error),
    .stream_bank    (stream_bank),
    .stream_blocked (stream_blocked),
    .index_copy     (index_copy),
    .release_bank   (release_bank),
    .road_bank      (road_bank),
    .bank_full      (bank_full),
    .event_axial    (bank_event_axial),
    .event_stereo   (bank_event_stereo),
    .bank_errors    (bank_errors)
  );

  // HIT BUFFERS A0 TO A4
  for (genvar l = 0; l < 5; l++) begin : g_axial_buffer
    hit_buffer u_buffer (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_enable       (test_enable),
      .write_valid       (axial_write_valid[l]),
      .write_bank        (stream_bank[0]),
      .write_position    (axial_write_position),
      .write_taken       (axial_write_taken[l]),
      .order_error       (axial_order_error[l]),
      .overflow_error    (axial_overflow_error[l]),
      .index_copy        (index_copy[0]),
      .read_valid        (axial_read_valid[l]),
      .read_address      (axial_read_address[l]),
      .read_position     (axial_read_position[l]),
      /* verilator lint_off PINCONNECTEMPTY */
      .read_position_copy (),
      .lookup_superstrip (axial_lookup_superstrip[l]),
      .lookup_start      (axial_lookup_start[l]),
      .lookup_next       (),
      .lookup_count      (),
      .size_superstrip   (axial_size_superstrip[l]),
      .size_end          (axial_size_end[l]),
      /* verilator lint_on PINCONNECTEMPTY */
      .bist_enable       (bist_enable[l]),
      .bist_access       (bist_access),
      .bist_write        (bist_write),
      .bist_address      (bist_address),
      .bist_data         (bist_data),
      .bist_expect       (bist_expect),
      .bist_mismatch     (bist_mismatch[l])
    );
  end

  // HIT BUFFERS S0 TO S2
  for (genvar s = 0; s < 3; s++) begin : g_stereo_buffer
    hit_buffer #(
      .READ_COPY (1'b1)
    ) u_buffer (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_enable       (test_enable),
      .write_valid       (stereo_write_valid[s]),
      .write_bank        (stream_bank[1]),
      .write_position    (stereo_write_position),
      .write_taken       (stereo_write_taken[s]),
      .order_error       (stereo_order_error[s]),
      .overflow_error    (stereo_overflow_error[s]),
      .index_copy        (index_copy[1]),
      .read_valid        (stereo_read_valid[s]),
      .read_address      (stereo_read_address[s]),
      .read_position     (stereo_read_position[s]),
      .read_position_copy (stereo_read_copy[s]),
      .lookup_superstrip (stereo_lookup_superstrip[s]),
      .lookup_start      (stereo_lookup_start[s]),
      .lookup_next       (stereo_lookup_next[s]),
      .lookup_count      (stereo_lookup_count[s]),
      .size_superstrip   (4'd0),
      .size_end          (),
      .bist_enable       (bist_enable[5 + s]),
      .bist_access       (bist_access),
      .bist_write        (bist_write),
      .bist_address      (bist_address),
      .bist_data         (bist_data),
      .bist_expect       (bist_expect),
      .bist_mismatch     (bist_mismatch[5 + s])
    );
  end

  // ROAD INPUT
  road_input u_road_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .hold              (hold),
    .settings_valid    (settings_valid),
    .pause             (pause),
    .road_valid        (road_valid),
    .road_ready        (road_ready),
    .road_data         (road_data),
    .head_valid        (head_valid[2]),
    .head_marker       (head_marker[2]),
    .head_event        (head_event[2]),
    .discard           (discard[2]),
    .run               (run[2]),
    .pattern_read      (pattern_read),
    .pattern_number    (pattern_number),
    .slot_free         (slot_free),
    .bank_full         (bank_full),
    .gather_busy       (gather_busy),
    .launch            (launch),
    .bank_event_axial  (bank_event_axial),
    .bank_event_stereo (bank_event_stereo),
    .bank_errors       (bank_errors),
    .release_bank      (release_bank),
    .marker_commit     (marker_commit),
    .event_road        (event_road),
    .event_axial       (event_axial),
    .event_stereo      (event_stereo),
    .event_flags       (event_flags),
    .stopped           (stopped),
    .idle              (idle)
  );

  // PATTERN MEMORY
  pattern_memory u_patterns (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .read_valid    (pattern_read),
    .read_address  (pattern_number),
    .read_data     (pattern_word),
    .write_valid   (pattern_write_valid),
    .write_address (pattern_write_address),
    .write_data    (pattern_write_data),
    .write_done    (pattern_write_done),
    .bist_enable   (bist_enable[9:8]),
    .bist_access   (bist_access),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[9:8])
  );

  // CANDIDATE GATHERING
  gather u_gather (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .test_enable              (test_enable),
    .launch                   (launch),
    .launch_pattern           (pattern_number),
    .pattern_word             (pattern_word),
    .bank                     (road_bank),
    .window_low               (window_low),
    .window_high              (window_high),
    .busy                     (gather_busy),
    .axial_lookup_superstrip  (axial_lookup_superstrip),
    .axial_lookup_start       (axial_lookup_start),
    .axial_size_superstrip    (axial_size_superstrip),
    .axial_size_end           (axial_size_end),
    .axial_read_valid         (axial_read_valid),
    .axial_read_address       (axial_read_address),
    .axial_read_position      (axial_read_position),
    .stereo_lookup_superstrip (stereo_lookup_superstrip),
    .stereo_lookup_start      (stereo_lookup_start),
    .stereo_lookup_next       (stereo_lookup_next),
    .stereo_lookup_count      (stereo_lookup_count),
    .stereo_read_valid        (stereo_read_valid),
    .stereo_read_address      (stereo_read_address),
    .stereo_read_position     (stereo_read_position),
    .stereo_read_copy         (stereo_read_copy),
    .road_begin               (road_begin),
    .road_pattern             (road_pattern),
    .road_sector              (road_sector),
    .axial_write              (axial_write),
    .axial_index              (axial_index),
    .axial_position           (axial_position),
    .point_write              (point_write),
    .point_axial_index        (point_axial_index),
    .point_stereo             (point_stereo),
    .road_commit              (road_commit),
    .candidate_count          (candidate_count),
    .road_truncated           (road_truncated)
  );

endmodule
