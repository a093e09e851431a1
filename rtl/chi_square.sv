// Chi-square of the three residuals on one shared squarer, the cut and the track record.
module chi_square (
  input  logic              clk,           // fit clock gate output
  input  logic              rst_n,
  input  logic [31:0]       chi2_cut,

  // FIT RESULT
  input  logic              result_next,   // result_valid of the next cycle
  input  logic              result_valid,
  input  logic [7:0][15:0]  result,
  input  logic [23:0]       sideband,      // truncation, cap, pattern, sector, combination

  // RECORD
  output logic              record_done,   // the record below is complete
  output logic              record_pass,   // and passes the cut
  output logic [127:0]      record,
  output logic              busy
);

  logic [2:0]       stage;                 // square of residual 6, 7, then the compare
  logic [2:0]       square_select;         // residual 5, 6, 7 into the squarer
  logic [4:0][15:0] parameter_hold;
  logic [15:0]      residual6;
  logic [15:0]      residual7;
  logic [23:0]      sideband_hold;
  logic [15:0]      square_input;
  logic [31:0]      square;
  logic [31:0]      partial_sum;
  logic [31:0]      chi2;
  logic [22:0]      chi2_saturated;
  logic             pass;

  // STAGE TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 3'b000;
    end else begin
      stage <= {stage[1:0], result_valid};
    end
  end

  // RESULT HOLD
  // The accumulators keep a result for one cycle only, so residual 5 is
  // squared straight from them and the rest is held here.
  always_ff @(posedge clk) begin
    if (result_valid) begin
      for (int column = 0; column < 5; column++) begin
        parameter_hold[column] <= result[column];
      end
      residual6     <= result[6];
      residual7     <= result[7];
      sideband_hold <= sideband;
    end
  end

  // SHARED SQUARER
  // The squarer select has its own flops, kept apart from the stage tags,
  // because the tags also drive the wide result hold.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_select <= 3'b000;
    end else begin
      square_select <= {square_select[1:0], result_next};
    end
  end

  assign square_input = ({16{square_select[0]}} & result[5])
                      | ({16{square_select[1]}} & residual6)
                      | ({16{square_select[2]}} & residual7);

  always_ff @(posedge clk) begin
    square <= 32'($signed(square_input) * $signed(square_input));
  end

  // SUM AND CUT
  always_ff @(posedge clk) begin
    if (stage[0]) begin
      partial_sum <= square;
    end else if (stage[1]) begin
      partial_sum <= partial_sum + square;
    end
  end

  assign chi2           = partial_sum + square;
  assign chi2_saturated = chi2[31:23] != 9'd0 ? {23{1'b1}} : chi2[22:0];
  assign pass           = chi2 <= chi2_cut;

  assign record_done = stage[2];
  assign record_pass = pass;

  // TRACK RECORD
  assign record = {parameter_hold[3], parameter_hold[2], parameter_hold[1], parameter_hold[0],
                   1'b0, sideband_hold, chi2_saturated, parameter_hold[4]};

  assign busy = |stage;

endmodule
