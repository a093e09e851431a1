// Receive side of a four-phase level handshake.
module handshake_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic request,       // from the sending domain
  input  logic busy,          // the last arrival is still being served
  input  logic finish,        // served: raise the acknowledge
  output logic arrive,        // held data is stable and may be taken
  output logic acknowledge
);

  logic request_sync;

  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign arrive = request_sync & ~acknowledge & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (finish) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
