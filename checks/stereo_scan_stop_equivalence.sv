// Stereo scan stop decision against the revision that counted the hits, both fed the same inputs.
module stereo_scan_stop_equivalence #(
  parameter bit RUN_ASSUMED = 1'b0    // 0: prove the hits a run, 1: the overflow from a run
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        launch,
  input  logic        bank,
  input  logic [3:0]  superstrip,
  input  logic [15:0] window_low,
  input  logic [15:0] window_high,
  input  logic [3:0]  axial_count,
  input  logic        candidate_valid,
  input  logic [2:0]  candidate_index,
  input  logic [13:0] candidate_position,
  input  logic [8:0]  lookup_start,
  input  logic [8:0]  lookup_next,
  input  logic [8:0]  lookup_count,
  input  logic [13:0] read_position
);

  /* verilator lint_off PINCONNECTEMPTY */
  stereo_scan_reference reference (
    .clk, .rst_n, .launch, .bank, .superstrip, .window_low, .window_high, .axial_count,
    .candidate_valid, .candidate_index, .candidate_position,
    .lookup_superstrip (),
    .lookup_start, .lookup_next, .lookup_count,
    .read_valid        (),
    .read_address      (),
    .read_position,
    .point_count       (),
    .truncated         (),
    .finished          (),
    .finishing         (),
    .store_write       (),
    .store_axial_index (),
    .store_stereo      ()
  );

  stereo_scan revised (
    .clk, .rst_n, .launch, .bank, .superstrip, .window_low, .window_high, .axial_count,
    .candidate_valid, .candidate_index, .candidate_position,
    .lookup_superstrip (),
    .lookup_start, .lookup_next, .lookup_count,
    .read_valid        (),
    .read_address      (),
    .read_position,
    .read_copy         (read_position),
    .point_count       (),
    .truncated         (),
    .finished          (),
    .finishing         (),
    .store_write       (),
    .store_axial_index (),
    .store_stereo      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ENVIRONMENT
  // Candidates arrive in position order, so their floors rise and their ceilings
  // rise up to the top of the position range, where bit 14 is set. The last
  // ceiling is that of the highest candidate, and the store holds at most 8.
  logic [7:0][14:0] ceiling_range;
  logic             ordered;
  logic             last_written;

  always_comb begin
    ordered = 1'b1;
    for (int i = 0; i < 8; i++) begin
      ceiling_range[i] = reference.candidate_ceiling[i][14] ? 15'h4000 : reference.candidate_ceiling[i];
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        if (4'(j) < axial_count) begin
          ordered = ordered && reference.candidate_floor[i] <= reference.candidate_floor[j]
                            && ceiling_range[i] <= ceiling_range[j];
        end
      end
    end
  end

  assign last_written = axial_count == 4'd0
                     || revised.last_ceiling == reference.candidate_ceiling[3'(axial_count - 4'd1)];

  // INVARIANTS
  logic same_registers;

  assign same_registers = revised.data_valid == reference.data_valid
                       && revised.point_count == reference.point_count
                       && revised.candidate_floor == reference.candidate_floor
                       && revised.candidate_ceiling == reference.candidate_ceiling;

  // HIT RUN
  // No hit lies between two candidates that miss the cluster.
  logic run;

  always_comb begin
    run = 1'b1;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        for (int k = j + 1; k < 8; k++) begin
          run = run && !(reference.hit[i] && !reference.hit[j] && reference.hit[k]);
        end
      end
    end
  end

  // STOP
  // The overflow is proved from the run, and the run from the order, in two
  // designs, since one proof over the compares does not finish. The second
  // design cuts the hits from their compares.
  always_comb begin
    assume (same_registers && ordered && last_written);
    assume (axial_count <= 4'd8 && reference.point_count <= 4'd8);
    if (RUN_ASSUMED) begin
      assume (run && revised.hit == reference.hit);
      if (reference.data_valid) begin
        assert (revised.overflow == reference.overflow);
      end
    end else if (reference.data_valid) begin
      assert (run);
      assert (revised.beyond == reference.beyond);
      for (int i = 0; i < 8; i++) begin
        assert (revised.hit[i] == reference.hit[i]);
      end
    end
  end

endmodule
