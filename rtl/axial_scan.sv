// Candidate reads of one axial layer for the road being gathered.
module axial_scan (
  input  logic        clk,             // gather clock
  input  logic        rst_n,
  input  logic        launch,
  input  logic        bank,
  input  logic [3:0]  superstrip,      // from the pattern word, valid with the launch

  // INDEX AND MACRO
  output logic [4:0]  lookup_superstrip,
  input  logic [8:0]  lookup_start,
  output logic [3:0]  size_superstrip,
  input  logic [8:0]  size_end,
  output logic        read_valid,
  output logic [8:0]  read_address,
  input  logic [13:0] read_position,

  // CANDIDATES
  output logic        candidate_valid,
  output logic [2:0]  candidate_index,
  output logic [13:0] candidate_position,
  output logic [3:0]  candidate_count,
  output logic        truncated,
  output logic        finished,

  // CANDIDATE STORE
  output logic        store_write,
  output logic [2:0]  store_index,
  output logic [13:0] store_position
);

  logic       sizing;            // the end of the superstrip is being looked up
  logic [8:0] first_slot;
  logic [8:0] span;
  logic [3:0] issued;
  logic [7:0] next_slot;
  logic       pending_valid;     // read at the macro
  logic [2:0] pending_index;
  logic       data_valid;        // read data in the wrapper register
  logic [2:0] data_index;

  // SUPERSTRIP SIZE
  // The start of the superstrip is looked up in the launch cycle, and its end
  // in the cycle after, by a lookup of its own from a register.
  assign lookup_superstrip = {1'b0, superstrip};
  assign span              = size_end - first_slot;

  // READS
  // The first two reads go out before the size is known, and their data is
  // dropped when the superstrip holds fewer clusters.
  assign read_valid   = launch || sizing || issued < candidate_count;
  assign read_address = {bank, launch ? lookup_start[7:0] : next_slot};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sizing          <= 1'b0;
      candidate_count <= 4'd0;
      truncated       <= 1'b0;
      issued          <= 4'd0;
      pending_valid   <= 1'b0;
      data_valid      <= 1'b0;
      store_write     <= 1'b0;
    end else begin
      sizing <= launch;
      if (launch) begin
        issued <= 4'd1;
      end else if (sizing) begin
        candidate_count <= span > 9'd8 ? 4'd8 : span[3:0];
        truncated       <= span > 9'd8;
        issued          <= 4'd2;
      end else if (read_valid) begin
        issued <= issued + 4'd1;
      end
      pending_valid <= read_valid;
      data_valid    <= pending_valid;
      store_write   <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      size_superstrip <= superstrip;
      first_slot      <= lookup_start;
    end
    if (read_valid) begin
      next_slot     <= read_address[7:0] + 8'd1;
      pending_index <= launch ? 3'd0 : issued[2:0];
    end
    data_index <= pending_index;
    if (candidate_valid) begin
      store_index    <= data_index;
      store_position <= read_position;
    end
  end

  assign candidate_valid    = data_valid && {1'b0, data_index} < candidate_count;
  assign candidate_index    = data_index;
  assign candidate_position = read_position;
  assign finished           = !sizing && issued >= candidate_count && !pending_valid && !data_valid;

endmodule
