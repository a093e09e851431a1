// End-of-event bits, marker event numbers and error flags of the two hit-buffer banks.
module bank_control (
  input  logic            clk,
  input  logic            rst_n,

  // CLUSTER STREAMS, 0 AXIAL AND 1 STEREO
  input  logic [1:0]      marker_take,
  input  logic [1:0][7:0] marker_event,
  input  logic [1:0]      order_error,
  input  logic [1:0]      overflow_error,
  input  logic [1:0]      layer_error,
  output logic [1:0]      stream_bank,
  output logic [1:0]      stream_blocked,
  output logic [1:0]      index_copy,       // finished bank index to the read copy

  // ROAD SIDE
  input  logic            release_bank,
  output logic            road_bank,
  output logic            bank_full,
  output logic [7:0]      event_axial,
  output logic [7:0]      event_stereo,
  output logic [2:0]      bank_errors       // bad layer, overflow, order
);

  logic [3:0] end_of_event;                 // bit 2 * bank + stream
  logic [3:0] end_set;
  logic [3:0] end_clear;
  logic [7:0] marker_number [4];            // entry 2 * bank + stream
  logic [1:0][2:0] error_flags;             // per bank
  logic [1:0][2:0] error_set;
  logic [1:0][2:0] error_clear;
  logic [1:0] copy_pending;                 // finished bank waits for the next one to free
  logic [1:0] next_free;
  logic [3:0] end_next;
  logic       road_bank_next;

  // ROAD BANK VIEW
  assign event_axial  = marker_number[{road_bank, 1'b0}];
  assign event_stereo = marker_number[{road_bank, 1'b1}];
  assign bank_errors  = error_flags[road_bank];

  // INDEX COPY
  // Each hit buffer keeps the index of the bank being written and a copy for
  // the gather. The copy is taken when the stream leaves a finished bank for
  // a free one, because the gather is then done with the previous copy. A
  // release while a stream finishes or waits is always of the bank it moves
  // to, since the road side is one event behind it.
  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign stream_blocked[s] = end_of_event[{stream_bank[s], 1'(s)}];
    assign next_free[s]      = !end_of_event[{!stream_bank[s], 1'(s)}] || release_bank;
    assign index_copy[s]     = (marker_take[s] && next_free[s]) || (copy_pending[s] && release_bank);
  end

  // BANK STATE
  always_comb begin
    end_set     = 4'd0;
    error_set   = '0;
    end_clear   = 4'd0;
    error_clear = '0;
    for (int s = 0; s < 2; s++) begin
      end_set[{stream_bank[s], 1'(s)}] = marker_take[s];
      error_set[stream_bank[s]] = error_set[stream_bank[s]]
                                | {layer_error[s], overflow_error[s], order_error[s]};
    end
    if (release_bank) begin
      end_clear[{road_bank, 1'b0}]   = 1'b1;
      end_clear[{road_bank, 1'b1}]   = 1'b1;
      error_clear[road_bank] = 3'b111;
    end
  end

  assign end_next       = (end_of_event | end_set) & ~end_clear;
  assign road_bank_next = road_bank ^ release_bank;

  // bank_full is kept as a flop of its own rather than decoded from road_bank,
  // because it starts the release and index-copy enables of the hit-buffer
  // clock gates, which sit early on the clock tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_of_event <= 4'd0;
      error_flags  <= '0;
      stream_bank  <= 2'd0;
      road_bank    <= 1'b0;
      bank_full    <= 1'b0;
      copy_pending <= 2'd0;
    end else begin
      end_of_event <= end_next;
      error_flags  <= (error_flags | error_set) & ~error_clear;
      stream_bank  <= stream_bank ^ marker_take;
      road_bank    <= road_bank_next;
      bank_full    <= end_next[{road_bank_next, 1'b0}] && end_next[{road_bank_next, 1'b1}];
      copy_pending <= (copy_pending | (marker_take & ~next_free)) & ~index_copy;
    end
  end

  // MARKER EVENT NUMBERS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (marker_take[s]) begin
        marker_number[{stream_bank[s], 1'(s)}] <= marker_event[s];
      end
    end
  end

endmodule
