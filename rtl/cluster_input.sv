// Input buffer, alignment hand-off and layer routing of one cluster stream.
module cluster_input #(
  parameter int LAYERS = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hold,

  // STREAM PORT
  input  logic              in_valid,
  output logic              in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // ALIGNMENT
  output logic              head_valid,
  output logic              head_marker,
  output logic [7:0]        head_event,
  input  logic              discard,
  input  logic              run,

  // BANK STATE
  input  logic              blocked,
  output logic              marker_take,
  output logic              layer_error,

  // HIT BUFFERS
  output logic [LAYERS-1:0] write_valid,
  output logic [13:0]       write_position,
  input  logic [LAYERS-1:0] write_taken
);

  logic [1:0]       fill;        // words held, entry 0 is the head
  logic [1:0][17:0] entry;       // marker, layer, position
  logic [17:0]      incoming;
  logic             push;
  logic             pop;
  logic             active;
  logic [2:0]       head_layer;

  // PORT
  // The core reset also holds ready low, because the top releases its own
  // mask two edges before the core leaves reset.
  assign in_ready = fill != 2'd2 && !hold && rst_n;
  assign push     = in_valid && in_ready;
  assign incoming = {in_data[31], in_data[30:28], in_data[13:0]};

  // HEAD WORD
  assign head_valid     = fill != 2'd0;
  assign head_marker    = entry[0][17];
  assign head_layer     = entry[0][16:14];
  assign head_event     = entry[0][7:0];
  assign write_position = entry[0][13:0];

  assign active      = head_valid && run && !blocked && !hold;
  assign marker_take = active && head_marker;
  assign layer_error = active && !head_marker && head_layer > 3'(LAYERS - 1);

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    assign write_valid[l] = active && !head_marker && head_layer == 3'(l);
  end

  assign pop = discard || marker_take || layer_error || |write_taken;

  // BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 2'd0;
    end else if (push && !pop) begin
      fill <= fill + 2'd1;
    end else if (pop && !push) begin
      fill <= fill - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (fill == 2'd0 || (fill == 2'd1 && pop))) begin
      entry[0] <= incoming;
    end else if (pop) begin
      entry[0] <= entry[1];
    end
    if (push && ((fill == 2'd1 && !pop) || (fill == 2'd2 && pop))) begin
      entry[1] <= incoming;
    end
  end

endmodule
