// Per-road sequencing of the candidate and space-point gathering.
module gather (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 launch,
  input  logic [9:0]           launch_pattern,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          pattern_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 bank,
  input  logic [47:0]          window_low,
  input  logic [47:0]          window_high,
  output logic                 busy,

  // AXIAL HIT BUFFERS
  output logic [4:0][4:0]      axial_lookup_superstrip,
  input  logic [4:0][8:0]      axial_lookup_start,
  output logic [4:0][3:0]      axial_size_superstrip,
  input  logic [4:0][8:0]      axial_size_end,
  output logic [4:0]           axial_read_valid,
  output logic [4:0][8:0]      axial_read_address,
  input  logic [4:0][13:0]     axial_read_position,

  // STEREO HIT BUFFERS
  output logic [2:0][4:0]      stereo_lookup_superstrip,
  input  logic [2:0][8:0]      stereo_lookup_start,
  input  logic [2:0][8:0]      stereo_lookup_next,
  input  logic [2:0][8:0]      stereo_lookup_count,
  output logic [2:0]           stereo_read_valid,
  output logic [2:0][8:0]      stereo_read_address,
  input  logic [2:0][13:0]     stereo_read_position,
  input  logic [2:0][13:0]     stereo_read_copy,

  // CANDIDATE STORE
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
  output logic                 road_truncated
);

  logic            gather_clk;
  logic            active;
  logic            commit_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]       axial_candidate_valid;      // layers 1 and 3 have no stereo partner
  logic [4:0][2:0]  axial_candidate_index;
  logic [4:0][13:0] axial_candidate_position;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0][3:0] axial_count;
  logic [4:0]      axial_truncated;
  logic [4:0]      axial_finished;
  logic [2:0][3:0] point_count;
  logic [2:0]      point_truncated;
  logic [2:0]      stereo_finished;
  logic [2:0]      stereo_finishing;

  // UNIT CLOCK
  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (launch || busy),
    .test_enable (test_enable),
    .gated_clk   (gather_clk)
  );

  assign busy = active || road_commit;

  // AXIAL LAYERS
  for (genvar l = 0; l < 5; l++) begin : g_axial
    axial_scan u_scan (
      .clk                (gather_clk),
      .rst_n              (rst_n),
      .launch             (launch),
      .bank               (bank),
      .superstrip         (pattern_word[4 * l +: 4]),
      .lookup_superstrip  (axial_lookup_superstrip[l]),
      .lookup_start       (axial_lookup_start[l]),
      .size_superstrip    (axial_size_superstrip[l]),
      .size_end           (axial_size_end[l]),
      .read_valid         (axial_read_valid[l]),
      .read_address       (axial_read_address[l]),
      .read_position      (axial_read_position[l]),
      .candidate_valid    (axial_candidate_valid[l]),
      .candidate_index    (axial_candidate_index[l]),
      .candidate_position (axial_candidate_position[l]),
      .candidate_count    (axial_count[l]),
      .truncated          (axial_truncated[l]),
      .finished           (axial_finished[l]),
      .store_write        (axial_write[l]),
      .store_index        (axial_index[l]),
      .store_position     (axial_position[l])
    );
  end

  // SPACE POINTS, STEREO LAYER S WITH AXIAL LAYER 2S
  for (genvar s = 0; s < 3; s++) begin : g_stereo
    stereo_scan u_scan (
      .clk                (gather_clk),
      .rst_n              (rst_n),
      .launch             (launch),
      .bank               (bank),
      .superstrip         (pattern_word[8 * s +: 4]),
      .window_low         (window_low[16 * s +: 16]),
      .window_high        (window_high[16 * s +: 16]),
      .axial_count        (axial_count[2 * s]),
      .candidate_valid    (axial_candidate_valid[2 * s]),
      .candidate_index    (axial_candidate_index[2 * s]),
      .candidate_position (axial_candidate_position[2 * s]),
      .lookup_superstrip  (stereo_lookup_superstrip[s]),
      .lookup_start       (stereo_lookup_start[s]),
      .lookup_next        (stereo_lookup_next[s]),
      .lookup_count       (stereo_lookup_count[s]),
      .read_valid         (stereo_read_valid[s]),
      .read_address       (stereo_read_address[s]),
      .read_position      (stereo_read_position[s]),
      .read_copy          (stereo_read_copy[s]),
      .point_count        (point_count[s]),
      .truncated          (point_truncated[s]),
      .finished           (stereo_finished[s]),
      .finishing          (stereo_finishing[s]),
      .store_write        (point_write[s]),
      .store_axial_index  (point_axial_index[s]),
      .store_stereo       (point_stereo[s])
    );
  end

  // ROAD RECORD
  assign candidate_count[0] = point_count[0];
  assign candidate_count[1] = axial_count[1];
  assign candidate_count[2] = point_count[1];
  assign candidate_count[3] = axial_count[3];
  assign candidate_count[4] = point_count[2];
  assign road_truncated     = |axial_truncated || |point_truncated;

  // The commit follows the last candidate write by one cycle. A scan that
  // stops on a cluster past its windows writes nothing in that cycle.
  assign commit_next = active && &axial_finished && &(stereo_finished | stereo_finishing);

  always_ff @(posedge gather_clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      road_begin  <= 1'b0;
      road_commit <= 1'b0;
    end else begin
      road_begin  <= launch;
      road_commit <= commit_next;
      if (launch) begin
        active <= 1'b1;
      end else if (commit_next) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gather_clk) begin
    if (launch) begin
      road_pattern <= launch_pattern;
      road_sector  <= pattern_word[25:20];
    end
  end

endmodule
