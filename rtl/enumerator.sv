// Combination enumerator: odometer over the five layers, coordinate selection and slot order.
module enumerator #(
  parameter int MULTS_PER_COLUMN = 2
) (
  input  logic                                clk,            // store clock gate output
  input  logic                                rst_n,
  input  logic                                hold,

  // SLOTS
  input  logic                                road_begin,
  input  logic                                road_commit,
  input  logic [4:0][3:0]                     candidate_count,
  input  logic                                write_slot,
  input  logic [1:0]                          slot_road,
  input  logic [1:0]                          slot_marker,
  input  logic [1:0]                          prefetch_busy,
  input  logic [1:0][9:0]                     slot_pattern,
  input  logic [1:0][5:0]                     slot_sector,
  input  logic [1:0][4:0][3:0]                slot_count,
  input  logic [1:0]                          slot_truncated,
  input  logic [1:0][27:0]                    slot_event,
  input  logic [1:0][4:0][7:0][13:0]          slot_axial,
  input  logic [1:0][2:0][7:0][2:0]           slot_point_axial,
  input  logic [1:0][2:0][7:0][13:0]          slot_point_stereo,
  output logic [1:0]                          release_slot,

  // FLOW CONTROL
  input  logic                                credit,         // room for one more record
  input  logic                                pipeline_busy,  // a combination is still in the fit or chi-square
  output logic                                active,
  output logic                                issue,

  // FIT ARRAY
  output logic [2:0]                          group,
  output logic                                group_slot,
  output logic [MULTS_PER_COLUMN-1:0][13:0]   group_coordinate,
  output logic [23:0]                         sideband,       // truncation, cap, pattern, sector, combination

  // CONSTANT PORT
  output logic                                fit_read,
  output logic [5:0]                          fit_sector,
  output logic [1:0]                          fit_word,
  output logic                                prefetch_allowed,

  // EVENT BOOKKEEPING
  output logic                                road_done,
  output logic                                road_done_truncated,
  output logic                                road_done_cap,
  output logic                                marker_done,
  output logic [27:0]                         marker_event
);

  localparam int GROUPS = 8 / MULTS_PER_COLUMN;

  logic                 read_slot;
  logic                 started;         // the road at the read slot has issued a combination
  logic                 last;            // the active combination is the last of its road
  logic [4:0][2:0]      index;
  logic [5:0]           combination;

  logic                 group_end;
  logic                 road_end;
  logic                 read_ready;
  logic                 read_finishing;
  logic                 commit_bypass;
  logic                 read_road;
  logic [4:0][3:0]      read_count;
  logic                 read_empty;
  logic                 consume_empty;
  logic [4:0][2:0]      index_next;
  logic [5:0]           combination_next;
  logic                 last_next;
  logic                 active_cap;
  logic [1:0][MULTS_PER_COLUMN-1:0][13:0] slot_coordinate;

  // COMBINATION CAP
  // N > 64 is tested as n0 n1 n2 n3 > floor(64 / n4), which needs no
  // multiplier wider than seven bits.
  function automatic logic over_cap(input logic [4:0][3:0] count);
    logic [6:0]  low_pair;
    logic [6:0]  high_pair;
    logic [13:0] quad;
    logic [6:0]  limit;
    low_pair  = 7'(count[0] * count[1]);
    high_pair = 7'(count[2] * count[3]);
    quad      = low_pair * high_pair;
    case (count[4])
      4'd1:    limit = 7'd64;
      4'd2:    limit = 7'd32;
      4'd3:    limit = 7'd21;
      4'd4:    limit = 7'd16;
      4'd5:    limit = 7'd12;
      4'd6:    limit = 7'd10;
      4'd7:    limit = 7'd9;
      default: limit = 7'd8;
    endcase
    return count[4] != 4'd0 && quad > {7'd0, limit};
  endfunction

  // COMMIT BYPASS
  // A road committed to the read slot may issue in its commit cycle, which
  // saves a cycle of latency. A road begun in the same cycle has its
  // prefetch still ahead, so it takes the registered path.
  assign commit_bypass = road_commit && !road_begin && write_slot == read_slot;
  assign read_road     = slot_road[read_slot] | commit_bypass;
  assign read_count    = commit_bypass ? candidate_count : slot_count[read_slot];

  // READ SLOT
  assign group_end = active && int'(group) == GROUPS - 1;
  assign road_end  = group_end && last;

  // The read slot can come round to the road still being finished when the
  // other slot held an empty road or a marker, so it waits for the release.
  assign read_finishing = active && last && group_slot == read_slot;
  assign read_ready     = ~prefetch_busy[read_slot] & ~read_finishing;

  always_comb begin
    read_empty = 1'b0;
    for (int layer = 0; layer < 5; layer++) begin
      read_empty = read_empty | read_count[layer] == 4'd0;
    end
  end

  assign issue = read_road && read_ready && !read_empty
              && (!active || group_end) && credit && !hold;

  // An empty road waits one cycle when the active road ends, so that at most
  // one road is counted per cycle.
  assign consume_empty = slot_road[read_slot] && read_ready && read_empty && !road_end;

  assign marker_done = slot_marker[read_slot] && !active && !pipeline_busy && credit && !hold;

  // ODOMETER
  // Layer 0 varies fastest. The road ends at its last combination or at the
  // 64th, whichever comes first.
  always_comb begin
    logic carry;
    logic wrap;
    carry            = 1'b1;
    wrap             = 1'b1;
    index_next       = '0;
    combination_next = 6'd0;
    if (started) begin
      combination_next = combination + 6'd1;
      for (int layer = 0; layer < 5; layer++) begin
        if (carry && {1'b0, index[layer]} == read_count[layer] - 4'd1) begin
          index_next[layer] = 3'd0;
        end else begin
          index_next[layer] = index[layer] + 3'(carry);
          carry             = 1'b0;
        end
      end
    end
    for (int layer = 0; layer < 5; layer++) begin
      wrap = wrap & ({1'b0, index_next[layer]} == read_count[layer] - 4'd1);
    end
    last_next = wrap | combination_next == 6'd63;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot  <= 1'b0;
      started    <= 1'b0;
      active     <= 1'b0;
      group      <= 3'd0;
      group_slot <= 1'b0;
      last       <= 1'b0;
    end else begin
      if (issue) begin
        active     <= 1'b1;
        group      <= 3'd0;
        group_slot <= read_slot;
        last       <= last_next;
        started    <= ~last_next;
        if (last_next) begin
          read_slot <= ~read_slot;
        end
      end else if (group_end) begin
        active <= 1'b0;
        group  <= 3'd0;
      end else if (active) begin
        group <= group + 3'd1;
      end

      if (consume_empty || marker_done) begin
        read_slot <= ~read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      index       <= index_next;
      combination <= combination_next;
    end
  end

  // SLOT RELEASE
  // A slot is released after the last group of its last combination has
  // been selected, so that the gather cannot overwrite a coordinate in use.
  always_comb begin
    release_slot = 2'b00;
    if (road_end) begin
      release_slot[group_slot] = 1'b1;
    end
    if (consume_empty || marker_done) begin
      release_slot[read_slot] = 1'b1;
    end
  end

  assign active_cap = over_cap(slot_count[group_slot]);

  assign road_done           = road_end | consume_empty;
  assign road_done_truncated = road_end ? slot_truncated[group_slot] : slot_truncated[read_slot];
  assign road_done_cap       = road_end & active_cap;
  assign marker_event        = slot_event[read_slot];

  // COORDINATE SELECTION
  // On a paired layer the candidate is a space point, whose axial position
  // is found through its axial candidate index. Each slot is read on its own
  // and the slot is chosen last, on the two lanes only. With the slot chosen
  // first, group_slot drove a thousand store bits and came out as a chain of
  // nine fanout buffers ahead of the fit array's coordinates (route_8).
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [7:0][13:0] coordinate;

    for (genvar stereo = 0; stereo < 3; stereo++) begin : g_paired
      logic [2:0] axial_entry;

      assign axial_entry            = slot_point_axial[slot][stereo][index[2 * stereo]];
      assign coordinate[2 * stereo] = slot_axial[slot][2 * stereo][axial_entry];
      assign coordinate[5 + stereo] = slot_point_stereo[slot][stereo][index[2 * stereo]];
    end

    for (genvar layer = 1; layer < 5; layer += 2) begin : g_unpaired
      assign coordinate[layer] = slot_axial[slot][layer][index[layer]];
    end

    always_comb begin
      for (int lane = 0; lane < MULTS_PER_COLUMN; lane++) begin
        slot_coordinate[slot][lane] = coordinate[MULTS_PER_COLUMN * int'(group) + lane];
      end
    end
  end

  assign group_coordinate = group_slot ? slot_coordinate[1] : slot_coordinate[0];

  // TRACK FIELDS
  always_ff @(posedge clk) begin
    if (group_end) begin
      sideband <= {slot_truncated[group_slot], active_cap, slot_pattern[group_slot],
                   slot_sector[group_slot], combination};
    end
  end

  // CONSTANT READS
  // A word is read three cycles before the group that multiplies with it.
  // Word 0 comes from the slot, so the read port is free for the prefetch
  // in the cycles whose data would land on the next combination's group 0.
  always_comb begin
    fit_read   = 1'b0;
    fit_word   = 2'd0;
    fit_sector = slot_sector[group_slot];
    if (MULTS_PER_COLUMN == 2) begin
      if (issue) begin
        fit_read   = 1'b1;
        fit_word   = 2'd1;
        fit_sector = slot_sector[read_slot];
      end else if (active && group <= 3'd1) begin
        fit_read = 1'b1;
        fit_word = 2'(group) + 2'd2;
      end
    end else begin
      if (active && !group[0] && group <= 3'd4) begin
        fit_read = 1'b1;
        fit_word = 2'(group[2:1]) + 2'd1;
      end
    end
  end

  assign prefetch_allowed = !fit_read && (!active || int'(group) >= GROUPS - 2);

endmodule
