// Wrapper of one 512x32 SRAM macro with its clock gate, output register and self-test compare.
module sram_512x32 #(
  parameter bit READ_COPY = 1'b0     // second register of the low 14 data bits
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,     // scan_en for the clock gates

  // FUNCTIONAL PORT
  input  logic          select,          // access at the next edge
  input  logic          write,
  input  logic [8:0]    address,
  input  logic [31:0]   write_data,
  output logic [31:0]   read_data,       // valid the cycle after a read
  output logic [13:0]   read_copy,

  // SELF-TEST PORT
  input  logic          bist_enable,     // this macro is under test
  input  logic          bist_access,
  input  logic          bist_write,
  input  logic [8:0]    bist_address,
  input  logic          bist_data,       // solid background
  input  logic          bist_expect,
  output logic          bist_mismatch
);

  logic memory_clk;
  logic capture_clk;
  logic bist_select;
  logic read_pending;
  logic [31:0] macro_dout;

  assign bist_select = bist_enable & bist_access;

  // Under test the gate stays open for the whole group and the macro's own
  // enable picks the cycles, so that the gate enable is a single flop of the
  // controller and not the shared access strobe.
  clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (select | bist_enable),
    .test_enable (test_enable),
    .gated_clk   (memory_clk)
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_ram (
    .A_CLK       (memory_clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (memory_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_select),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (~bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // OUTPUT REGISTER
  // The macro's clock-to-output takes most of the period, so its data goes
  // straight into a flop on a clock gated by the read of the cycle before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= bist_enable ? (bist_select & ~bist_write) : (select & ~write);
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_dout;
  end

  // A reader far from the macro takes its own copy, so that the copy is
  // placed at the reader and the macro's output wire spans the distance.
  if (READ_COPY) begin : g_copy
    (* keep *)
    always_ff @(posedge capture_clk) begin
      read_copy <= macro_dout[13:0];
    end
  end else begin : g_no_copy
    assign read_copy = '0;
  end

  assign bist_mismatch = read_data != {32{bist_expect}};

endmodule
