// Space-point scan of one stereo layer over the windows of its paired axial candidates.
module stereo_scan (
  input  logic            clk,             // gather clock
  input  logic            rst_n,
  input  logic            launch,
  input  logic            bank,
  input  logic [3:0]      superstrip,      // of the paired axial layer, valid with the launch
  input  logic [15:0]     window_low,
  input  logic [15:0]     window_high,

  // AXIAL CANDIDATES OF THE PAIRED LAYER
  input  logic [3:0]      axial_count,
  input  logic            candidate_valid,
  input  logic [2:0]      candidate_index,
  input  logic [13:0]     candidate_position,

  // INDEX AND MACRO
  output logic [4:0]      lookup_superstrip,
  input  logic [8:0]      lookup_start,
  input  logic [8:0]      lookup_next,
  input  logic [8:0]      lookup_count,
  output logic            read_valid,
  output logic [8:0]      read_address,
  input  logic [13:0]     read_position,
  input  logic [13:0]     read_copy,       // the same data from a register of its own

  // SPACE POINTS
  output logic [3:0]      point_count,
  output logic            truncated,
  output logic            finished,
  output logic            finishing,
  output logic [7:0]      store_write,
  output logic [7:0][2:0] store_axial_index,
  output logic [13:0]     store_stereo
);

  localparam logic [8:0] LINEAR_SIZE = 9'd6;     // largest superstrip read from its start
  localparam logic [8:0] SHORT_SIZE  = 9'd10;    // largest searched in two blocks
  localparam logic [8:0] FAR_START   = 9'd252;   // first bank address a searched scan may not reach

  logic signed [16:0] low_bound;
  logic signed [16:0] ceiling_offset;   // high bound plus 1
  logic signed [16:0] window_end;
  logic [14:0]        window_ceiling;   // 0 below the position range
  logic [7:0][14:0]   candidate_floor;
  logic [7:0][14:0]   candidate_ceiling;
  logic [14:0]        last_ceiling;     // of the last candidate, the highest
  logic [3:0]         age;              // cycles since the launch, saturated
  logic               start_known;
  logic               waiting;
  logic               scanning;
  logic               searching;
  logic [8:0]         next_slot;        // next linear read, or the base of the next probe
  logic               pending_valid;
  logic               data_valid;
  logic signed [16:0] window_start;
  logic [14:0]        window_floor;     // clamped to 0 and 16384
  logic [10:0]        start_low;
  logic signed [6:0]  strip_below;      // superstrip of the low end without the carry
  logic signed [6:0]  strip_above;
  logic [3:0]         superstrip_below; // clamped to 0 and 15
  logic [3:0]         superstrip_above;
  logic [3:0]         window_superstrip;
  logic signed [6:0]  high_superstrips;
  logic signed [7:0]  last_superstrip;
  logic [4:0]         end_lookup;
  logic [4:0]         end_superstrip;
  logic               end_far;
  logic [8:0]         lower;            // every cluster below lies under the first window
  logic [8:0]         upper;            // end of the first window's superstrip
  logic [14:0]        floor_position;
  logic [8:0]         search_size;
  logic               search_begin;
  logic               search_short;
  logic [8:0]         lower_plus_2;
  logic [8:0]         lower_plus_3;
  logic [8:0]         lower_plus_6;
  logic               chain_step;       // 1 for a block of 4, 0 for a block of 3
  logic [8:0]         chain_address;
  logic               chain_virtual;
  logic               pending_probe;
  logic               pending_virtual;
  logic [1:0]         pending_step;
  logic               data_probe;
  logic               data_virtual;
  logic [1:0]         data_step;        // block of 7, 4 or 3 clusters
  logic [8:0]         data_address;
  logic               restart;
  logic               fresh;
  logic               fresh_search;
  logic               probe_issue;
  logic               probe_read;
  logic               probe_virtual;
  logic [8:0]         probe_address;
  logic [1:0]         probe_step;
  logic [8:0]         slot_address;
  logic               begin_scan;
  logic               skip_scan;
  logic               first_read;
  logic               next_read;
  logic [14:0]        stereo;
  logic [7:0]         above;
  logic [7:0]         hit;
  logic               beyond;
  logic [3:0]         hit_count;
  logic [2:0]         first_hit;
  logic [4:0]         total;
  logic               overflow;
  logic [7:0]         entry_write;
  logic [7:0][2:0]    entry_index;
  logic               stop;

  // SCAN START
  // The scan starts in the superstrip of the lowest window's low end, which
  // is that of the first candidate, clamped to the position range.
  assign window_start = $signed({3'd0, candidate_position}) + low_bound;

  always_comb begin
    if (window_start[16]) begin
      window_floor = 15'd0;
    end else if (window_start[15:14] != 2'd0) begin
      window_floor = 15'h4000;
    end else begin
      window_floor = {1'b0, window_start[13:0]};
    end
  end

  // The superstrip is formed beside the full sum, from the carry out of the
  // low 10 bits, to keep the index lookup short.
  assign start_low         = 11'(candidate_position[9:0]) + 11'(low_bound[9:0]);
  assign strip_below       = 7'(candidate_position[13:10]) + low_bound[16:10];
  assign strip_above       = 7'(candidate_position[13:10]) + low_bound[16:10] + 7'd1;
  assign superstrip_below  = {4{!strip_below[6]}} & (strip_below[3:0] | {4{strip_below[5:4] != 2'd0}});
  assign superstrip_above  = {4{!strip_above[6]}} & (strip_above[3:0] | {4{strip_above[5:4] != 2'd0}});
  assign window_superstrip = start_low[10] ? superstrip_above : superstrip_below;

  // CANDIDATE WINDOWS
  // Each candidate keeps the clamped edges of its window, from its first
  // position to the first one above, so that a cluster meets one compare per
  // edge. The bounds change only at a launch, and every candidate that a scan
  // compares is written after it.
  assign window_end     = $signed({3'd0, candidate_position}) + ceiling_offset;
  assign window_ceiling = {15{!window_end[16]}} & {window_end[15:14] != 2'd0, window_end[13:0]};

  // SCAN END BOUND
  // No window ends above the paired superstrip's top plus the high bound, so
  // the scan stops at the latest on the first cluster of the superstrip after
  // that end. A search adds at most 4 reads, so a scan that starts in the
  // first 5 clusters of the bank and can reach cluster 252 is not searched.
  assign high_superstrips = 7'($signed(window_high[15:10])) + 7'(window_high[9:0] != 10'd0);
  assign last_superstrip  = $signed({4'd0, superstrip}) + 8'(high_superstrips);

  always_comb begin
    if (last_superstrip < 0) begin
      end_lookup = 5'd0;
    end else if (last_superstrip > 8'sd14) begin
      end_lookup = 5'd16;
    end else begin
      end_lookup = 5'(last_superstrip) + 5'd1;
    end
  end

  // The end is looked up in the cycle after the launch, and the first
  // window's superstrip when the first candidate arrives.
  assign lookup_superstrip = age == 4'd1 ? end_superstrip : {1'b0, window_superstrip};

  // SEARCH
  // A superstrip of more than 6 clusters is searched for the first cluster
  // at or above the first window's low end. Read data comes two cycles after
  // its address, so one probe goes out per cycle and the probes cut the
  // superstrip into blocks of 7, 4 and 3 clusters (4 and 3 up to 10) ahead
  // of the linear reads. A probe at or above the low end cancels the reads
  // behind it, and its block is read linearly, a block of 7 after one more
  // probe. A probe at or past the superstrip's end is not read.
  assign search_size  = upper - lower;
  assign search_short = search_size <= SHORT_SIZE;
  assign search_begin = search_size > LINEAR_SIZE && !(end_far && lower < 9'd5);

  assign lower_plus_2 = lower + 9'd2;
  assign lower_plus_3 = lower + 9'd3;
  assign lower_plus_6 = lower + 9'd6;

  // The resolving probe is the last cluster of the block that starts at the
  // lower bound.
  always_comb begin
    case (data_step)
      2'd2:    data_address = lower_plus_6;
      2'd1:    data_address = lower_plus_3;
      default: data_address = lower_plus_2;
    endcase
  end

  assign chain_address = next_slot + (chain_step ? 9'd3 : 9'd2);
  assign chain_virtual = chain_address >= upper;

  assign restart      = data_probe && (data_virtual || {1'b0, read_copy} >= floor_position);
  assign fresh        = begin_scan || restart;
  assign fresh_search = begin_scan ? search_begin : data_step == 2'd2;
  assign probe_issue  = (fresh && fresh_search) || (searching && !restart);

  always_comb begin
    if (restart) begin
      probe_address = lower_plus_2;
      probe_virtual = 1'b0;
      probe_step    = 2'd0;
    end else if (begin_scan) begin
      probe_address = search_short ? lower_plus_3 : lower_plus_6;
      probe_virtual = 1'b0;
      probe_step    = search_short ? 2'd1 : 2'd2;
    end else begin
      probe_address = chain_address;
      probe_virtual = chain_virtual;
      probe_step    = {1'b0, chain_step};
    end
  end

  // READS
  // The first data must meet every window, and candidate i is stored from
  // cycle i + 3 after the launch, so the scan waits for the count as well.
  // The axial count is known from cycle 2.
  assign begin_scan = waiting && start_known && age >= axial_count;
  assign skip_scan  = waiting && age >= 4'd2 && axial_count == 4'd0;
  assign first_read = fresh && !probe_issue && lower != lookup_count;
  assign next_read  = scanning && !restart && next_slot != lookup_count;
  assign probe_read = probe_issue && !probe_virtual;
  assign read_valid = first_read || next_read || probe_read;

  always_comb begin
    if (first_read) begin
      slot_address = lower;
    end else if (probe_issue) begin
      slot_address = probe_address;
    end else begin
      slot_address = next_slot;
    end
  end

  assign read_address = {bank, slot_address[7:0]};

  // WINDOW COMPARE
  assign stereo = {1'b0, read_position};

  for (genvar i = 0; i < 8; i++) begin : g_window
    assign above[i] = 4'(i) < axial_count && stereo < candidate_ceiling[i];
    assign hit[i]   = above[i] && stereo >= candidate_floor[i];
  end

  // Candidates are in position order, so the windows that hold one cluster
  // are a run of consecutive candidates, and a cluster at or above the last
  // window's ceiling is beyond every window.
  assign beyond = axial_count == 4'd0 || {1'b0, read_copy} >= last_ceiling;

  always_comb begin
    hit_count = 4'd0;
    first_hit = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      hit_count = hit_count + {3'd0, hit[i]};
      if (hit[i]) begin
        first_hit = 3'(i);
      end
    end
  end

  assign total = {1'b0, point_count} + {1'b0, hit_count};

  // The run of hits overflows the store when it is longer than the room
  // left, that is when two hits lie exactly that room apart. This keeps the
  // count out of the stop path.
  always_comb begin
    overflow = 1'b0;
    for (int room = 0; room < 8; room++) begin
      for (int i = room; i < 8; i++) begin
        if (point_count == 4'(8 - room) && hit[i] && hit[i - room]) begin
          overflow = 1'b1;
        end
      end
    end
  end

  assign stop = data_valid && (beyond || overflow);

  for (genvar k = 0; k < 8; k++) begin : g_entry
    assign entry_write[k] = data_valid && 5'(k) >= {1'b0, point_count} && 5'(k) < total;
    assign entry_index[k] = first_hit + 3'(4'(k) - point_count);
  end

  assign finishing = data_valid && beyond;
  assign finished  = !waiting && !scanning && !searching && !pending_valid && !data_valid
                  && !pending_probe && !data_probe;

  // SCAN CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age           <= 4'd0;
      start_known   <= 1'b0;
      waiting       <= 1'b0;
      scanning      <= 1'b0;
      searching     <= 1'b0;
      pending_valid <= 1'b0;
      data_valid    <= 1'b0;
      pending_probe <= 1'b0;
      data_probe    <= 1'b0;
      point_count   <= 4'd0;
      truncated     <= 1'b0;
      store_write   <= 8'd0;
    end else begin
      store_write <= entry_write;
      if (launch) begin
        age           <= 4'd1;
        start_known   <= 1'b0;
        waiting       <= 1'b1;
        scanning      <= 1'b0;
        searching     <= 1'b0;
        pending_valid <= 1'b0;
        data_valid    <= 1'b0;
        pending_probe <= 1'b0;
        data_probe    <= 1'b0;
        point_count   <= 4'd0;
        truncated     <= 1'b0;
      end else begin
        if (age != 4'd15) begin
          age <= age + 4'd1;
        end
        if (candidate_valid && candidate_index == 3'd0) begin
          start_known <= 1'b1;
        end
        if (skip_scan || begin_scan) begin
          waiting <= 1'b0;
        end
        if (probe_issue) begin
          searching <= !probe_virtual && probe_step != 2'd0;
          scanning  <= !probe_virtual && probe_step == 2'd0;
        end else if (fresh) begin
          searching <= 1'b0;
          scanning  <= first_read;
        end else if (scanning && !next_read) begin
          scanning <= 1'b0;
        end
        pending_valid <= first_read || next_read;
        data_valid    <= pending_valid && !restart;
        pending_probe <= probe_issue;
        data_probe    <= pending_probe && !restart;
        if (data_valid) begin
          point_count <= overflow ? 4'd8 : total[3:0];
          truncated   <= truncated || overflow;
        end
        // Reads already issued past the stop are dropped.
        if (stop) begin
          scanning      <= 1'b0;
          pending_valid <= 1'b0;
          data_valid    <= 1'b0;
        end
      end
    end
  end

  // DATA REGISTERS
  always_ff @(posedge clk) begin
    if (launch) begin
      low_bound      <= 17'($signed(window_low));
      ceiling_offset <= 17'($signed(window_high)) + 17'sd1;
      end_superstrip <= end_lookup;
    end
    if (age == 4'd1) begin
      end_far <= lookup_start >= FAR_START;
    end
    if (candidate_valid) begin
      candidate_floor[candidate_index]   <= window_floor;
      candidate_ceiling[candidate_index] <= window_ceiling;
      last_ceiling                       <= window_ceiling;
    end
    if (candidate_valid && candidate_index == 3'd0) begin
      lower          <= lookup_start;
      upper          <= lookup_next;
      floor_position <= window_floor;
    end else if (data_probe && !restart) begin
      lower <= data_address + 9'd1;
    end
    if (first_read || probe_issue || next_read) begin
      next_slot <= slot_address + 9'd1;
    end
    if (probe_issue) begin
      chain_step      <= probe_step[1];
      pending_virtual <= probe_virtual;
      pending_step    <= probe_step;
    end
    if (pending_probe) begin
      data_virtual <= pending_virtual;
      data_step    <= pending_step;
    end
    if (data_valid) begin
      store_axial_index <= entry_index;
      store_stereo      <= read_position;
    end
  end

endmodule
