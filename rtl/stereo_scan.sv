// Space-point scan of one stereo layer over the windows of its paired axial candidates.
module stereo_scan (
  input  logic            clk,             // gather clock
  input  logic            rst_n,
  input  logic            launch,
  input  logic            bank,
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
  input  logic [8:0]      lookup_count,
  output logic            read_valid,
  output logic [8:0]      read_address,
  input  logic [13:0]     read_position,

  // SPACE POINTS
  output logic [3:0]      point_count,
  output logic            truncated,
  output logic            finished,
  output logic            finishing,
  output logic [7:0]      store_write,
  output logic [7:0][2:0] store_axial_index,
  output logic [13:0]     store_stereo
);

  logic signed [16:0] low_bound;
  logic signed [16:0] high_bound;
  logic [7:0][13:0]   axial_position;
  logic [3:0]         age;              // cycles since the launch, saturated
  logic               start_known;
  logic [3:0]         start_superstrip;
  logic               waiting;
  logic               scanning;
  logic [8:0]         next_slot;
  logic               pending_valid;
  logic               data_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] window_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]         window_superstrip;
  logic               begin_scan;
  logic               skip_scan;
  logic               first_read;
  logic               next_read;
  logic signed [16:0] stereo;
  logic signed [16:0] low_edge;         // lowest axial position whose window holds the cluster
  logic signed [16:0] high_edge;        // highest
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
  // The scan starts at the superstrip of the lowest window's low end, which
  // is that of the first candidate, clamped to the position range.
  assign window_start = $signed({3'd0, candidate_position}) + low_bound;

  always_comb begin
    if (window_start[16]) begin
      window_superstrip = 4'd0;
    end else if (window_start[15:14] != 2'd0) begin
      window_superstrip = 4'd15;
    end else begin
      window_superstrip = window_start[13:10];
    end
  end

  assign lookup_superstrip = {1'b0, start_superstrip};

  // The first data must meet every window, and candidate i is stored from
  // cycle i + 3 after the launch, so the scan waits for the count as well.
  // The axial count is known from cycle 2.
  assign begin_scan = waiting && start_known && age >= axial_count;
  assign skip_scan  = waiting && age >= 4'd2 && axial_count == 4'd0;
  assign first_read = begin_scan && lookup_start != lookup_count;
  assign next_read  = scanning && next_slot != lookup_count;
  assign read_valid = first_read || next_read;
  assign read_address = {bank, first_read ? lookup_start[7:0] : next_slot[7:0]};

  // WINDOW COMPARE
  assign stereo    = $signed({3'd0, read_position});
  assign low_edge  = stereo - high_bound;
  assign high_edge = stereo - low_bound;

  for (genvar i = 0; i < 8; i++) begin : g_window
    logic signed [16:0] axial;
    assign axial    = $signed({3'd0, axial_position[i]});
    assign above[i] = 4'(i) < axial_count && axial >= low_edge;
    assign hit[i]   = above[i] && axial <= high_edge;
  end

  // Candidates are in position order, so the windows that hold one cluster
  // are a run of consecutive candidates.
  assign beyond = above == 8'd0;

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

  assign total    = {1'b0, point_count} + {1'b0, hit_count};
  assign overflow = total > 5'd8;
  assign stop     = data_valid && (beyond || overflow);

  for (genvar k = 0; k < 8; k++) begin : g_entry
    assign entry_write[k] = data_valid && 5'(k) >= {1'b0, point_count} && 5'(k) < total;
    assign entry_index[k] = first_hit + 3'(4'(k) - point_count);
  end

  assign finishing = data_valid && beyond;
  assign finished  = !waiting && !scanning && !pending_valid && !data_valid;

  // SCAN CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age           <= 4'd0;
      start_known   <= 1'b0;
      waiting       <= 1'b0;
      scanning      <= 1'b0;
      pending_valid <= 1'b0;
      data_valid    <= 1'b0;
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
        pending_valid <= 1'b0;
        data_valid    <= 1'b0;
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
        if (first_read) begin
          scanning <= 1'b1;
        end else if (scanning && !next_read) begin
          scanning <= 1'b0;
        end
        pending_valid <= read_valid;
        data_valid    <= pending_valid;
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
      low_bound  <= 17'($signed(window_low));
      high_bound <= 17'($signed(window_high));
    end
    if (candidate_valid) begin
      axial_position[candidate_index] <= candidate_position;
    end
    if (candidate_valid && candidate_index == 3'd0) begin
      start_superstrip <= window_superstrip;
    end
    if (read_valid) begin
      next_slot <= (first_read ? lookup_start : next_slot) + 9'd1;
    end
    if (data_valid) begin
      store_axial_index <= entry_index;
      store_stereo      <= read_position;
    end
  end

endmodule
