// One hit-buffer layer: macro of both banks, cluster write side and superstrip index.
module hit_buffer #(
  parameter bit READ_COPY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // CLUSTER WRITES
  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [13:0] write_position,
  output logic        write_taken,
  output logic        order_error,
  output logic        overflow_error,

  // INDEX COPY FOR THE GATHER
  input  logic        index_copy,

  // CANDIDATE READS
  input  logic        read_valid,
  input  logic [8:0]  read_address,
  output logic [13:0] read_position,
  output logic [13:0] read_position_copy,

  // SUPERSTRIP INDEX
  input  logic [4:0]  lookup_superstrip,   // 16 gives the count
  output logic [8:0]  lookup_start,
  output logic [8:0]  lookup_next,         // start of the superstrip above
  output logic [8:0]  lookup_count,
  input  logic [3:0]  size_superstrip,     // registered, for the end of its superstrip
  output logic [8:0]  size_end,

  // SELF-TEST
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic                  index_clk;
  logic                  index_enable;
  logic [16:0][8:0]      fill_slot;        // bank being written, superstrip 16 is the count
  logic [16:0][8:0]      road_slot;        // copy of a full bank for the gather
  logic [15:0][8:0]      road_next;
  logic [13:0]           last_position;    // last stored cluster of the bank being written
  logic [8:0]            write_count;
  logic [8:0]            next_count;
  logic [3:0]            write_superstrip;
  logic                  order_violation;
  logic                  overflow_violation;
  logic                  write_go;
  logic [8:0]            memory_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]           read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // WRITE CHECKS
  assign write_count        = fill_slot[16];
  assign next_count         = write_count + 9'd1;
  assign write_superstrip   = write_position[13:10];
  assign order_violation    = write_count != 9'd0 && write_position < last_position;
  assign overflow_violation = write_count[8];

  // A read by the gather wins, so the cluster waits in its input buffer.
  assign write_go       = write_valid && !order_violation && !overflow_violation && !read_valid;
  assign write_taken    = write_valid && (order_violation || overflow_violation || !read_valid);
  assign order_error    = write_valid && order_violation;
  assign overflow_error = write_valid && overflow_violation && !order_violation;

  // INDEX CLOCK
  assign index_enable = write_go || index_copy;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_enable),
    .test_enable (test_enable),
    .gated_clk   (index_clk)
  );

  // INDEX UPDATE
  // A superstrip that has not been reached holds the cluster count, so it
  // reads as empty and ends the superstrip below it, and a bank holding 256
  // clusters of one superstrip still reads as full. Clusters of a layer
  // arrive in position order, so a write only moves the superstrips above
  // its own to the new count.
  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= '0;
    end else if (index_copy) begin
      fill_slot <= '0;
    end else if (write_go) begin
      for (int t = 1; t < 17; t++) begin
        if (5'(t) > {1'b0, write_superstrip}) begin
          fill_slot[t] <= next_count;
        end
      end
    end
  end

  // The copy is read only once its bank is full, so it needs no reset.
  always_ff @(posedge index_clk) begin
    if (index_copy) begin
      road_slot <= fill_slot;
    end
  end

  always_ff @(posedge index_clk) begin
    if (write_go) begin
      last_position <= write_position;
    end
  end

  // INDEX LOOKUP
  assign lookup_start = road_slot[lookup_superstrip];
  assign lookup_count = road_slot[16];

  for (genvar t = 0; t < 16; t++) begin : g_next
    assign road_next[t] = road_slot[t + 1];
  end

  assign lookup_next = road_next[lookup_superstrip[3:0]];

  // The end of a superstrip has a lookup of its own, so that the gather's size
  // compare starts from a register and not from the pattern word.
  assign size_end = road_next[size_superstrip];

  // MACRO
  assign memory_address = read_valid ? read_address : {write_bank, write_count[7:0]};

  sram_512x32 #(
    .READ_COPY (READ_COPY)
  ) u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .select        (read_valid || write_go),
    .write         (write_go),
    .address       (memory_address),
    .write_data    ({18'd0, write_position}),
    .read_data     (read_data),
    .read_copy     (read_position_copy),
    .bist_enable   (bist_enable),
    .bist_access   (bist_access),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  assign read_position = read_data[13:0];

endmodule
