// Ring registers, memory write acceptance and the held words of the core channel.
module ring_registers (
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // DECODED FRAME
  input  logic         commit,
  input  logic         command_write,
  input  logic [2:0]   command_target,
  input  logic [9:0]   command_address,
  input  logic [63:0]  frame_data,
  input  logic         length_error,
  output logic [31:0]  read_value,

  // CORE STATUS
  input  logic         drained,          // core flop, not yet synchronized

  // CHANNEL TO THE CORE
  input  logic         channel_send,
  input  logic         channel_ready,    // free: a send loads a transfer at this edge
  output logic         channel_write,    // held: the transfer carries the memory write
  output logic [128:0] channel_settings, // held: pause, cut, high bounds, low bounds
  output logic [2:0]   write_target,     // held from acceptance to completion
  output logic [9:0]   write_address,
  output logic [63:0]  write_data
);

  localparam logic [31:0] IDENTIFIER     = 32'h4C544631;
  localparam logic [31:0] WINDOW_DEFAULT = 32'h0040FFC0;

  logic             pause;
  logic [31:0]      chi2_cut;
  logic [2:0][31:0] window;              // high bound in 31:16, low bound in 15:0
  logic [3:0]       error;
  logic             drained_sync;
  logic             write_pending;
  logic             write_in_channel;    // the open transfer carries the pending write

  logic register_access;
  logic register_known;
  logic memory_write;
  logic accept;
  logic channel_start;
  logic send_write;
  logic [3:0] error_set;
  logic [3:0] error_clear;

  sync_bit u_drained_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (drained),
    .sync_out (drained_sync)
  );

  // COMMAND DECODE
  assign register_access = commit & (command_target == 3'd0);
  assign register_known  = command_address < 10'd8;
  assign memory_write    = commit & command_write & (command_target >= 3'd1) & (command_target <= 3'd4);
  assign accept          = memory_write & drained_sync & ~write_pending;

  assign error_set[0] = memory_write & ~drained_sync;
  assign error_set[1] = memory_write & write_pending;
  assign error_set[2] = length_error;
  assign error_set[3] = commit & ~memory_write & ~(register_access & register_known);

  assign error_clear = (register_access && command_write && command_address == 10'd3) ? frame_data[3:0] : 4'b0000;

  // REGISTERS
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pause    <= 1'b0;
      chi2_cut <= 32'hFFFFFFFF;
      window   <= {3{WINDOW_DEFAULT}};
    end else if (register_access && command_write) begin
      case (command_address)
        10'd1:   pause     <= frame_data[0];
        10'd4:   chi2_cut  <= frame_data[31:0];
        10'd5:   window[0] <= frame_data[31:0];
        10'd6:   window[1] <= frame_data[31:0];
        10'd7:   window[2] <= frame_data[31:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      error <= 4'b0000;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // READ
  always_comb begin
    case (command_address)
      10'd0:   read_value = IDENTIFIER;
      10'd1:   read_value = {31'd0, pause};
      10'd2:   read_value = {30'd0, write_pending, drained_sync};
      10'd3:   read_value = {28'd0, error};
      10'd4:   read_value = chi2_cut;
      10'd5:   read_value = window[0];
      10'd6:   read_value = window[1];
      10'd7:   read_value = window[2];
      default: read_value = 32'd0;
    endcase
  end

  // MEMORY WRITE
  // The pending write takes the next transfer and is complete when the
  // channel is free again.
  assign channel_start = channel_send & channel_ready;
  assign send_write    = write_pending & ~write_in_channel;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_pending    <= 1'b0;
      write_in_channel <= 1'b0;
    end else begin
      if (accept) begin
        write_pending <= 1'b1;
      end else if (channel_ready && write_in_channel) begin
        write_pending <= 1'b0;
      end
      if (channel_ready) begin
        write_in_channel <= channel_start & send_write;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      write_target  <= command_target;
      write_address <= command_address;
      write_data    <= frame_data;
    end
  end

  // SNAPSHOT
  always_ff @(posedge ring_clk) begin
    if (channel_start) begin
      channel_write    <= send_write;
      channel_settings <= {pause, chi2_cut,
                           window[2][31:16], window[1][31:16], window[0][31:16],
                           window[2][15:0],  window[1][15:0],  window[0][15:0]};
    end
  end

endmodule
