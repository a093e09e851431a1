// Output skid buffer of four two-beat records, end-of-event record and event counters.
module track_output (
  input  logic          clk,                  // output clock gate output
  input  logic          rst_n,
  input  logic          hold,

  // TRACK PORT
  output logic          track_valid,
  input  logic          track_ready,
  output logic          track_last,
  output logic [63:0]   track_data,

  // RECORDS
  input  logic          record_done,
  input  logic          record_pass,
  input  logic [127:0]  record,

  // EVENT BOOKKEEPING
  input  logic          issue,
  input  logic          road_done,
  input  logic          road_done_truncated,
  input  logic          road_done_cap,
  input  logic          marker_done,
  input  logic [27:0]   marker_event,         // road, axial and stereo event numbers, flags

  output logic          credit,
  output logic          counting,             // a count update is still pending
  output logic          busy
);

  logic [3:0][127:0] entry;
  logic [127:0]      head;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        count;
  logic [2:0]        reserved;               // records in the buffer or still in the fit
  logic              beat;
  logic              transfer;
  logic              record_sent;
  logic              buffer_write;
  logic              entry_write;
  logic              record_valid;
  logic              record_drop;
  logic [127:0]      buffer_data;

  logic [15:0]       road_count;
  logic [15:0]       track_count;
  logic [31:0]       combination_count;
  logic              any_truncated;
  logic              any_cap;
  logic              issued;                 // issue of the previous cycle
  logic              recorded;               // track record of the previous cycle
  logic [127:0]      event_record;

  // END-OF-EVENT RECORD
  assign event_record = {32'h0, combination_count,
                         1'b1, any_truncated, any_cap,
                         marker_event[0], marker_event[1], marker_event[2], marker_event[3], 1'b0,
                         marker_event[27:4], road_count, track_count};

  // EVENT COUNTERS
  // The counts take the issue and the cut a cycle late, to keep both
  // decisions out of the carry chains. The end-of-event record waits while
  // an update is pending, so it always sees the counts complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued   <= 1'b0;
      recorded <= 1'b0;
    end else begin
      issued   <= issue;
      recorded <= record_valid;
    end
  end

  assign counting = issued | recorded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      road_count        <= 16'd0;
      track_count       <= 16'd0;
      combination_count <= 32'd0;
      any_truncated     <= 1'b0;
      any_cap           <= 1'b0;
    end else if (marker_done) begin
      road_count        <= 16'd0;
      track_count       <= 16'd0;
      combination_count <= 32'd0;
      any_truncated     <= 1'b0;
      any_cap           <= 1'b0;
    end else begin
      if (road_done && road_count != 16'hFFFF) begin
        road_count <= road_count + 16'd1;
      end
      if (road_done) begin
        any_truncated <= any_truncated | road_done_truncated;
        any_cap       <= any_cap | road_done_cap;
      end
      if (recorded && track_count != 16'hFFFF) begin
        track_count <= track_count + 16'd1;
      end
      if (issued) begin
        combination_count <= combination_count + 32'd1;
      end
    end
  end

  // BUFFER
  // A finished record is written to the free entry whether it passes the cut
  // or not, and only a pass moves the write pointer. This keeps the compare
  // off the enables of the wide entries.
  assign record_valid = record_done & record_pass;
  assign record_drop  = record_done & ~record_pass;
  assign entry_write  = record_done | marker_done;
  assign buffer_write = record_valid | marker_done;
  assign buffer_data  = marker_done ? event_record : record;
  assign transfer     = track_valid & track_ready;
  assign record_sent  = transfer & beat;

  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      if (entry_write && write_pointer == 2'(position)) begin
        entry[position] <= buffer_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      beat          <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (record_sent) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(buffer_write) - 3'(record_sent);
      if (transfer) begin
        beat <= ~beat;
      end
    end
  end

  assign track_valid = count != 3'd0 && !hold;
  assign track_last  = beat;
  assign head        = entry[read_pointer];
  assign track_data  = beat ? head[127:64] : head[63:0];

  // CREDITS
  // A combination takes a credit when it is issued and returns it when its
  // record fails the cut or leaves the buffer, so the fit never stalls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + 3'(issue | marker_done) - 3'(record_drop) - 3'(record_sent);
    end
  end

  assign credit = reserved < 3'd4;
  assign busy   = reserved != 3'd0;

endmodule
