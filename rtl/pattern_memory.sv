// Pattern memory macros P0 and P1 with the ring write port.
module pattern_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // ROAD READS
  input  logic        read_valid,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data,

  // RING WRITES
  input  logic        write_valid,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,
  output logic        write_done,

  // SELF-TEST
  input  logic [1:0]  bist_enable,    // P0, P1
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_expect,
  output logic [1:0]  bist_mismatch
);

  logic             write_served;    // written, waiting for valid to fall
  logic             write_go;
  logic             read_upper;      // last read went to P1
  logic [8:0]       address;
  logic [1:0]       select;
  logic [1:0][63:0] macro_data;

  // A road read wins, and the write waits for a free cycle.
  assign write_go = write_valid && !write_served && !read_valid;
  assign address  = read_valid ? read_address[8:0] : write_address[8:0];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign select[m] = (read_valid && read_address[9] == 1'(m)) || (write_go && write_address[9] == 1'(m));

    sram_512x64 u_memory (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (test_enable),
      .select        (select[m]),
      .write         (write_go),
      .address       (address),
      .write_data    (write_data),
      .read_data     (macro_data[m]),
      .bist_enable   (bist_enable[m]),
      .bist_access   (bist_access),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[m])
    );
  end

  assign read_data = macro_data[read_upper];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_served <= 1'b0;
      write_done   <= 1'b0;
      read_upper   <= 1'b0;
    end else begin
      if (!write_valid) begin
        write_served <= 1'b0;
      end else if (write_go) begin
        write_served <= 1'b1;
      end
      write_done <= write_go;
      if (read_valid) begin
        read_upper <= read_address[9];
      end
    end
  end

endmodule
