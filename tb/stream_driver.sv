`timescale 1ns/1ps

module stream_driver #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 32768
) (
  input  logic             clk,
  input  logic             hold,         // drops valid at the next edge, used around resets
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data
);

  logic [63:0]      words [0:DEPTH-1];
  int               count = 0;
  int               limit = 0;           // words below this index may be offered
  int               index = 0;           // next word to be accepted
  int               markers = 0;         // markers accepted
  int               gap_percent = 0;
  bit               noise = 1'b0;         // random valid and data, ignoring the protocol
  longint           cycle = 0;
  longint           accept_cycle = -1;
  logic [WIDTH-1:0] accepted_word = '0;

  initial begin
    valid = 1'b0;
    data  = '0;
  end

  // LOADING
  task automatic load(input string path, input int length);
    if (length > DEPTH) begin
      $display("ERROR %s holds %0d words, the driver holds %0d", path, length, DEPTH);
      length = DEPTH;
    end
    if (length > 0)
      $readmemh(path, words);
    count   = length;
    limit   = 0;
    index   = 0;
    markers = 0;
  endtask

  task automatic rewind();
    index   = 0;
    markers = 0;
    limit   = 0;
  endtask

  function automatic bit is_marker(input int position);
    return words[position][WIDTH-1];
  endfunction

  // Index just past the n-th marker (n counts from 1), or the stream length.
  function automatic int marker_end(input int n);
    int seen;
    seen = 0;
    for (int i = 0; i < count; i++) begin
      if (words[i][WIDTH-1]) begin
        seen++;
        if (seen == n)
          return i + 1;
      end
    end
    return count;
  endfunction

  // DRIVE
  // Counters use blocking assignments because the sequencer also writes
  // them. Data is randomized whenever valid is low.
  always @(posedge clk) begin : drive
    bit accepted;
    int next_index;
    accepted   = valid && ready;
    next_index = index + (accepted ? 1 : 0);
    if (accepted) begin
      accept_cycle  = cycle;
      accepted_word = data;
      if (data[WIDTH-1])
        markers = markers + 1;
    end
    index = next_index;
    cycle = cycle + 1;

    if (noise) begin
      valid <= 1'($urandom);
      data  <= WIDTH'($urandom);
    end else if (hold) begin
      valid <= 1'b0;
      data  <= WIDTH'($urandom);
    end else if (valid && !accepted) begin
      valid <= 1'b1;
    end else if (next_index < count && next_index < limit &&
                 $urandom_range(99) >= gap_percent) begin
      valid <= 1'b1;
      data  <= words[next_index][WIDTH-1:0];
    end else begin
      valid <= 1'b0;
      data  <= WIDTH'($urandom);
    end
  end

endmodule
