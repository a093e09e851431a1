// Ring byte forwarding, frame decode and register read insertion.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // DECODED FRAME
  output logic        command_write,
  output logic [2:0]  command_target,
  output logic [9:0]  command_address,
  output logic [63:0] frame_data,       // valid with commit
  output logic        commit,           // eleventh byte of a frame for this chip
  output logic        length_error,
  output logic        write_arriving,   // memory write frame for this chip, bytes 5 to 10
  input  logic [31:0] read_value        // register at command_address
);

  logic [7:0]  byte_data;
  logic        byte_frame;
  logic [3:0]  byte_index;              // position in the frame, 11 for every byte past the eleventh
  logic        for_this_chip;           // hop count was 0 on arrival
  logic [55:0] data_shift;              // data bytes 0 to 6
  logic        insert;
  logic [7:0]  read_byte;

  // INPUT REGISTER
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_data  <= 8'h00;
      byte_frame <= 1'b0;
    end else begin
      byte_data  <= ring_in_data;
      byte_frame <= ring_in_frame;
    end
  end

  // BYTE POSITION
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= 4'd0;
    end else if (!byte_frame) begin
      byte_index <= 4'd0;
    end else if (byte_index != 4'd11) begin
      byte_index <= byte_index + 4'd1;
    end
  end

  // HEADER
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      for_this_chip   <= 1'b0;
      command_write   <= 1'b0;
      command_target  <= 3'd0;
      command_address <= 10'd0;
    end else if (byte_frame) begin
      case (byte_index)
        4'd0: begin
          for_this_chip <= byte_data == 8'h00;
        end
        4'd1: begin
          command_write         <= byte_data[7];
          command_target        <= byte_data[6:4];
          command_address[9:8]  <= byte_data[1:0];
        end
        4'd2: begin
          command_address[7:0]  <= byte_data;
        end
        default: begin
        end
      endcase
    end
  end

  // DATA BYTES
  always_ff @(posedge ring_clk) begin
    if (byte_frame && byte_index >= 4'd3 && byte_index <= 4'd9) begin
      data_shift <= {byte_data, data_shift[55:8]};
    end
  end

  assign frame_data = {byte_data, data_shift};
  assign commit     = byte_frame & for_this_chip & (byte_index == 4'd10);

  // A frame that ends early is discarded, and bytes past the eleventh are
  // ignored after the frame has already been acted on.
  assign length_error = for_this_chip &
                        ((byte_frame & (byte_index == 4'd11)) |
                         (~byte_frame & (byte_index != 4'd0) & (byte_index < 4'd11)));

  assign write_arriving = byte_frame & for_this_chip & command_write &
                          (command_target >= 3'd1) & (command_target <= 3'd4) &
                          (byte_index >= 4'd5) & (byte_index <= 4'd10);

  // READ DATA
  assign insert = byte_frame & for_this_chip & ~command_write & (command_target == 3'd0) &
                  (byte_index >= 4'd3) & (byte_index <= 4'd10);

  always_comb begin
    case (byte_index)
      4'd3:    read_byte = read_value[7:0];
      4'd4:    read_byte = read_value[15:8];
      4'd5:    read_byte = read_value[23:16];
      4'd6:    read_byte = read_value[31:24];
      default: read_byte = 8'h00;
    endcase
  end

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data  <= 8'h00;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= byte_frame;
      if (byte_frame && byte_index == 4'd0) begin
        ring_out_data <= byte_data - 8'd1;
      end else if (insert) begin
        ring_out_data <= read_byte;
      end else begin
        ring_out_data <= byte_data;
      end
    end
  end

endmodule
