// Request side of a four-phase level handshake.
module handshake_source (
  input  logic clk,
  input  logic rst_n,
  input  logic send,          // start a transfer when the channel is free
  input  logic acknowledge,   // from the receiving domain
  output logic request,
  output logic ready          // channel free: a send loads its held data at this edge
);

  logic acknowledge_sync;

  // The synchronizer resets high, so after a reset of this side alone no
  // transfer starts until the receiver has dropped its acknowledge.
  sync_bit #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign ready = ~request & ~acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (send && ready) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

endmodule
