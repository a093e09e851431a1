// Core copies of the ring settings and the memory write port.
module core_settings (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // CHANNEL FROM THE RING
  input  logic         arrive,
  input  logic         channel_write,
  input  logic [128:0] channel_settings,
  input  logic [2:0]   write_target,
  input  logic [9:0]   write_address,
  input  logic [63:0]  write_data,
  output logic         finish,
  output logic         busy,

  // SETTINGS
  output logic         settings_valid,
  output logic         pause,
  output logic [31:0]  chi2_cut,
  output logic [47:0]  window_low,
  output logic [47:0]  window_high,

  // MEMORY WRITE
  output logic         mem_write_valid,
  output logic [2:0]   mem_write_target,
  output logic [9:0]   mem_write_address,
  output logic [63:0]  mem_write_data,
  input  logic         mem_write_done,

  // DRAINED STATUS
  input  logic         drained,
  output logic         drained_registered
);

  logic capture_clk;
  logic write_taken;                     // the last arrival carried a memory write

  // CAPTURE
  // Every transfer carries a current snapshot, so the copies are loaded on
  // every arrival. Only registers on this gated clock see the ring's held
  // data. The target reads 0 after a snapshot, because the ring's write
  // words are unknown until its first memory write.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      pause            <= 1'b0;
      chi2_cut         <= 32'hFFFFFFFF;
      window_high      <= {3{16'h0040}};
      window_low       <= {3{16'hFFC0}};
      write_taken      <= 1'b0;
      mem_write_target <= 3'd0;
    end else begin
      pause            <= channel_settings[128];
      chi2_cut         <= channel_settings[127:96];
      window_high      <= channel_settings[95:48];
      window_low       <= channel_settings[47:0];
      write_taken      <= channel_write;
      mem_write_target <= write_target & {3{channel_write}};
    end
  end

  always_ff @(posedge capture_clk) begin
    mem_write_address <= write_address;
    mem_write_data    <= write_data;
  end

  // SERVICE
  assign finish          = busy & (~write_taken | mem_write_done);
  assign mem_write_valid = busy & write_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      settings_valid <= 1'b0;
    end else begin
      if (arrive) begin
        busy           <= 1'b1;
        settings_valid <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_registered <= 1'b0;
    end else begin
      drained_registered <= drained;
    end
  end

endmodule
