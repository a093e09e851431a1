`timescale 1ns/1ps

module ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  int          errors = 0;
  bit          active = 1'b0;           // output checks enabled
  int          frames_sent = 0;
  int          bytes_sent = 0;
  bit          noise = 1'b0;            // random frame bits and data

  // TRANSMIT QUEUE
  // Entries are {end of frame, frame, data}. An empty queue sends idle
  // bytes of random data, which every chip must pass on unchanged.
  logic [9:0]  queue [0:255];
  int          queue_head = 0;
  int          queue_tail = 0;
  event        last_byte_sampled;       // the chip has sampled the last byte of a frame
  bit          last_pending = 1'b0;

  initial begin
    ring_in_data  = 8'h00;
    ring_in_frame = 1'b0;
  end

  always @(negedge ring_clk) begin : transmit
    logic [9:0] entry;
    if (queue_head != queue_tail) begin
      entry         = queue[queue_head[7:0]];
      queue_head    = queue_head + 1;
      ring_in_frame <= entry[8];
      ring_in_data  <= entry[7:0];
      last_pending  = entry[9];
      if (entry[8])
        bytes_sent = bytes_sent + 1;
    end else begin
      ring_in_frame <= noise ? 1'($urandom) : 1'b0;
      ring_in_data  <= 8'($urandom);
      last_pending  = 1'b0;
    end
  end

  always @(posedge ring_clk)
    if (last_pending)
      -> last_byte_sampled;

  task automatic push(input logic [9:0] entry);
    while (queue_tail - queue_head >= 250)
      @(negedge ring_clk);
    queue[queue_tail[7:0]] = entry;
    queue_tail = queue_tail + 1;
  endtask

  // Queues one frame of the given length and at least one idle byte after it.
  task automatic queue_frame(input logic [127:0] bytes, input int length, input int idle);
    for (int i = 0; i < length; i++)
      push({i == length - 1, 1'b1, bytes[8*i +: 8]});
    for (int i = 0; i < (idle < 1 ? 1 : idle); i++)
      push({2'b00, 8'($urandom)});
    frames_sent++;
  endtask

  task automatic wait_sent();
    while (queue_head != queue_tail)
      @(negedge ring_clk);
  endtask

  task automatic send_frame(input logic [127:0] bytes, input int length, input int idle);
    queue_frame(bytes, length, idle);
    wait_sent();
  endtask

  function automatic logic [127:0] command_bytes(input logic [7:0] hop, input bit write, input logic [2:0] target,
                                                 input logic [9:0] address, input logic [63:0] value);
    logic [127:0] bytes;
    bytes = {$urandom, $urandom, $urandom, $urandom};
    bytes[23:0]  = {address[7:0], write, target, 2'b00, address[9:8], hop};
    bytes[87:24] = value;
    return bytes;
  endfunction

  task automatic send_command(input logic [7:0] hop, input bit write, input logic [2:0] target,
                              input logic [9:0] address, input logic [63:0] value,
                              input int length);
    send_frame(command_bytes(hop, write, target, address, value), length, 1);
  endtask

  task automatic write_register(input logic [9:0] address, input logic [63:0] value);
    send_command(8'd0, 1'b1, 3'd0, address, value, 11);
  endtask

  task automatic memory_write(input logic [2:0] target, input logic [9:0] address,
                              input logic [63:0] value);
    send_command(8'd0, 1'b1, target, address, value, 11);
  endtask

  // Two writes to one word with exactly idle bytes between the frames.
  task automatic memory_write_pair(input logic [2:0] target, input logic [9:0] address,
                                   input logic [63:0] first, input logic [63:0] second, input int idle);
    queue_frame(command_bytes(8'd0, 1'b1, target, address, first), 11, idle);
    queue_frame(command_bytes(8'd0, 1'b1, target, address, second), 11, 1);
    wait_sent();
  endtask

  // READ CAPTURE
  logic [63:0] read_value = '0;
  int          reads_captured = 0;

  task automatic read_register(input logic [9:0] address, output logic [63:0] value);
    int previous;
    int waited;
    previous = reads_captured;
    send_command(8'd0, 1'b0, 3'd0, address, {$urandom, $urandom}, 11);
    waited = 0;
    while (reads_captured == previous && waited < 8) begin
      @(posedge ring_clk);
      waited++;
    end
    if (reads_captured == previous) begin
      errors++;
      $display("%0t ERROR no read data returned for register %h", $time, address);
      value = 'x;
    end else begin
      value = read_value;
    end
  endtask

  // FORWARDING CHECK
  // Every byte and frame bit must leave two ring_clk edges after it is
  // sampled, with the hop count decremented and the data of register reads
  // acted on here replaced. Data of those reads is captured instead.
  int          reset_age = 0;
  int          in_index = -1;
  logic [7:0]  in_hop = '0;
  logic [7:0]  in_command = '0;
  bit          stage_valid [0:1];
  logic        stage_frame [0:1];
  logic [7:0]  stage_data [0:1];
  int          stage_capture [0:1];      // data byte number, or -1 when compared
  logic [7:0]  read_bytes [0:7];

  initial begin
    stage_valid[0] = 1'b0;
    stage_valid[1] = 1'b0;
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin : forward_check
    if (!ring_rst_n) begin
      reset_age      = 0;
      in_index       = -1;
      stage_valid[0] = 1'b0;
      stage_valid[1] = 1'b0;
    end else begin
      if (active && stage_valid[1]) begin
        if (ring_out_frame !== stage_frame[1]) begin
          errors++;
          if (errors <= 20)
            $display("%0t ERROR ring_out_frame %b, expected %b", $time, ring_out_frame, stage_frame[1]);
        end else if (stage_capture[1] >= 0) begin
          read_bytes[stage_capture[1]] = ring_out_data;
          if (stage_capture[1] == 7) begin
            for (int i = 0; i < 8; i++)
              read_value[8*i +: 8] = read_bytes[i];
            reads_captured++;
          end
        end else if (ring_out_data !== stage_data[1]) begin
          errors++;
          if (errors <= 20)
            $display("%0t ERROR ring_out_data %h, expected %h (frame %b)", $time,
                     ring_out_data, stage_data[1], stage_frame[1]);
        end
      end
      if (active && ((^{ring_out_frame, ring_out_data}) === 1'bx) && reset_age >= 3) begin
        errors++;
        $display("%0t ERROR ring output unknown: frame %b data %h", $time, ring_out_frame, ring_out_data);
      end

      stage_valid[1]   = stage_valid[0];
      stage_frame[1]   = stage_frame[0];
      stage_data[1]    = stage_data[0];
      stage_capture[1] = stage_capture[0];

      if (ring_in_frame) begin
        in_index = in_index + 1;
        if (in_index == 0)
          in_hop = ring_in_data;
        if (in_index == 1)
          in_command = ring_in_data;
      end else begin
        in_index = -1;
      end
      stage_valid[0]   = reset_age >= 2;
      stage_frame[0]   = ring_in_frame;
      stage_data[0]    = (ring_in_frame && in_index == 0) ? ring_in_data - 8'd1 : ring_in_data;
      stage_capture[0] = (ring_in_frame && in_index >= 3 && in_index <= 10 && in_hop == 8'd0 &&
                          !in_command[7] && in_command[6:4] == 3'd0) ? in_index - 3 : -1;
      if (reset_age < 1000)
        reset_age++;
    end
  end

  // RESET
  task automatic check_reset_output(input string moment);
    if (active && ring_out_frame !== 1'b0) begin
      errors++;
      $display("%0t ERROR ring_out_frame %b %s", $time, ring_out_frame, moment);
    end
  endtask

  always @(negedge ring_rst_n) begin
    #0.5;
    check_reset_output("at the fall of ring_rst_n");
  end

  always @(posedge ring_clk)
    if (!ring_rst_n)
      check_reset_output("during ring reset");

endmodule
