`timescale 1ns/1ps

module track_checker #(
  parameter int DEPTH = 65536
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        track_valid,
  output logic        track_ready,
  input  logic        track_last,
  input  logic [63:0] track_data
);

  localparam int READY_HIGH    = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;

  logic [63:0] expected [0:2*DEPTH-1];   // pairs of last and data
  longint      accept_cycle [0:DEPTH-1];
  realtime     accept_time [0:DEPTH-1];
  int          expected_beats = 0;
  int          received = 0;
  int          errors = 0;
  int          ready_mode = READY_HIGH;
  bit          ready_low = 1'b0;           // holds track_ready low
  bit          active = 1'b0;
  longint      cycle = 0;
  longint      last_accept_cycle = 0;
  string       label = "expected";

  int          stretch = 0;
  bit          stretch_level = 1'b1;
  bit          stalled = 1'b0;
  logic        stalled_last;
  logic [63:0] stalled_data;

  initial track_ready = 1'b0;

  task automatic load(input string path, input int beats);
    if (beats > DEPTH) begin
      $display("ERROR %s holds %0d beats, the checker holds %0d", path, beats, DEPTH);
      errors++;
      beats = DEPTH;
    end
    if (beats > 0)
      $readmemh(path, expected);
    expected_beats = beats;
    received       = 0;
    stalled        = 1'b0;
    label          = path;
  endtask

  function automatic logic [63:0] beat_data(input int beat);
    return expected[2*beat+1];
  endfunction

  // A record starting at this beat that is an end-of-event record.
  function automatic bit is_end_of_event(input int beat);
    return expected[2*beat+1][63] && !expected[2*beat][0];
  endfunction

  // COMPARE
  always @(posedge clk) begin : compare
    if (active && rst_n === 1'b1) begin
      if (((^(track_valid)) === 1'bx)) begin
        errors++;
        $display("%0t ERROR track_valid is unknown", $time);
      end
      if (stalled && !(track_valid === 1'b1 && track_last === stalled_last &&
                       track_data === stalled_data)) begin
        errors++;
        if (errors <= 20)
          $display("%0t ERROR track beat %0d changed while stalled: valid %b last %b data %h, was last %b data %h",
                   $time, received, track_valid, track_last, track_data, stalled_last, stalled_data);
      end
      if (track_valid === 1'b1 && ((^{track_last, track_data}) === 1'bx)) begin
        errors++;
        $display("%0t ERROR track beat %0d is unknown: last %b data %h", $time, received, track_last, track_data);
      end
      if (track_valid === 1'b1 && track_ready) begin
        if (received >= expected_beats) begin
          errors++;
          if (errors <= 20)
            $display("%0t ERROR unexpected track beat %0d (%0d expected from %s): last %b data %h",
                     $time, received, expected_beats, label, track_last, track_data);
        end else if (track_last !== expected[2*received][0] ||
                     track_data !== expected[2*received+1]) begin
          errors++;
          if (errors <= 20)
            $display("%0t ERROR track beat %0d of %s: last %b data %h, expected last %b data %h",
                     $time, received, label, track_last, track_data,
                     expected[2*received][0], expected[2*received+1]);
        end
        if (received < DEPTH) begin
          accept_cycle[received] = cycle;
          accept_time[received]  = $realtime;
        end
        received          = received + 1;
        last_accept_cycle = cycle;
      end
      stalled      = track_valid === 1'b1 && !track_ready;
      stalled_last = track_last;
      stalled_data = track_data;
    end else begin
      stalled = 1'b0;
    end
    cycle = cycle + 1;
  end

  // READY
  always @(posedge clk) begin : pace
    bit level;
    case (ready_mode)
      READY_RANDOM:
        level = $urandom_range(99) < 60;
      READY_STRETCH: begin
        if (stretch == 0) begin
          stretch_level = $urandom_range(99) < 55;
          if (stretch_level)
            stretch = $urandom_range(40, 1);
          else if ($urandom_range(99) < 15)
            stretch = $urandom_range(600, 200);
          else
            stretch = $urandom_range(30, 1);
        end
        stretch = stretch - 1;
        level   = stretch_level;
      end
      default:
        level = 1'b1;
    endcase
    track_ready <= level && !ready_low;
  end

endmodule
