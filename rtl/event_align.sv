// Stream alignment after a core reset for the axial, stereo and road streams.
module event_align (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0]      head_valid,     // axial, stereo, road
  input  logic [2:0]      head_marker,
  input  logic [2:0][7:0] head_event,
  output logic [2:0]      discard,
  output logic [2:0]      run
);

  localparam logic [1:0] SEEK    = 2'd0;   // discard up to the first marker
  localparam logic [1:0] WAIT    = 2'd1;   // wait for the other streams
  localparam logic [1:0] CATCHUP = 2'd2;   // discard whole events up to the newest
  localparam logic [1:0] RUN     = 2'd3;

  logic [2:0][1:0] state;
  logic [2:0][7:0] next_event;
  logic [7:0]      newest;
  logic [2:0]      behind;
  logic            all_found;
  logic            all_agree;

  // Modulo-256 order over a half range of 128.
  function automatic logic is_behind(input logic [7:0] event_number, input logic [7:0] reference);
    logic [7:0] distance;
    distance = reference - event_number;
    return distance != 8'd0 && !distance[7];
  endfunction

  // NEWEST NEXT EVENT
  always_comb begin
    if (!is_behind(next_event[0], next_event[1]) && !is_behind(next_event[0], next_event[2])) begin
      newest = next_event[0];
    end else if (!is_behind(next_event[1], next_event[2])) begin
      newest = next_event[1];
    end else begin
      newest = next_event[2];
    end
  end

  assign all_found = state[0] == WAIT && state[1] == WAIT && state[2] == WAIT;

  // The streams start together, once all three are catching up and their next events
  // agree. A discarded marker can move a stream past the newest, so the newest is taken
  // from the current next events in every cycle.
  assign all_agree = state[0] == CATCHUP && state[1] == CATCHUP && state[2] == CATCHUP
                  && next_event[0] == next_event[1] && next_event[1] == next_event[2];

  // STREAM CONTROL
  for (genvar i = 0; i < 3; i++) begin : g_stream
    assign behind[i]  = is_behind(next_event[i], newest);
    assign discard[i] = head_valid[i] && (state[i] == SEEK || (state[i] == CATCHUP && behind[i]));
    assign run[i]     = state[i] == RUN;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[i]      <= SEEK;
        next_event[i] <= 8'd0;
      end else begin
        case (state[i])
          SEEK: begin
            if (head_valid[i] && head_marker[i]) begin
              next_event[i] <= head_event[i] + 8'd1;
              state[i]      <= WAIT;
            end
          end
          WAIT: begin
            if (all_found) begin
              state[i] <= CATCHUP;
            end
          end
          CATCHUP: begin
            if (all_agree) begin
              state[i] <= RUN;
            end else if (discard[i] && head_marker[i]) begin
              next_event[i] <= head_event[i] + 8'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
