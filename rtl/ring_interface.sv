// Register ring node with the settings and memory write channel to the core.
module ring_interface (
  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        drained,
  output logic        settings_valid,
  output logic        pause,
  output logic [31:0] chi2_cut,
  output logic [47:0] window_low,
  output logic [47:0] window_high,
  output logic        mem_write_valid,
  output logic [2:0]  mem_write_target,
  output logic [9:0]  mem_write_address,
  output logic [63:0] mem_write_data,
  input  logic        mem_write_done
);

  logic         command_write;
  logic [2:0]   command_target;
  logic [9:0]   command_address;
  logic [63:0]  frame_data;
  logic         commit;
  logic         length_error;
  logic         write_arriving;
  logic [31:0]  read_value;

  logic         channel_request;
  logic         channel_acknowledge;
  logic         channel_send;
  logic         channel_ready;
  logic         channel_write;
  logic [128:0] channel_settings;
  logic [2:0]   write_target;
  logic [9:0]   write_address;
  logic [63:0]  write_data;

  logic         arrive;
  logic         finish;
  logic         busy;
  logic         drained_registered;

  // RING DOMAIN
  ring_node u_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .command_write   (command_write),
    .command_target  (command_target),
    .command_address (command_address),
    .frame_data      (frame_data),
    .commit          (commit),
    .length_error    (length_error),
    .write_arriving  (write_arriving),
    .read_value      (read_value)
  );

  ring_registers u_registers (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .commit           (commit),
    .command_write    (command_write),
    .command_target   (command_target),
    .command_address  (command_address),
    .frame_data       (frame_data),
    .length_error     (length_error),
    .read_value       (read_value),
    .drained          (drained_registered),
    .channel_send     (channel_send),
    .channel_ready    (channel_ready),
    .channel_write    (channel_write),
    .channel_settings (channel_settings),
    .write_target     (write_target),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  // Snapshots are sent back to back. None is started from byte 5 of a memory
  // write frame on, so that the channel is free when the write is accepted.
  // A transfer takes 6 ring_clk cycles, and one more is left for the
  // synchronizers.
  assign channel_send = ~write_arriving;

  handshake_source u_source (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .send        (channel_send),
    .acknowledge (channel_acknowledge),
    .request     (channel_request),
    .ready       (channel_ready)
  );

  // CORE DOMAIN
  handshake_sink u_sink (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (channel_request),
    .busy        (busy),
    .finish      (finish),
    .arrive      (arrive),
    .acknowledge (channel_acknowledge)
  );

  core_settings u_core (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .arrive             (arrive),
    .channel_write      (channel_write),
    .channel_settings   (channel_settings),
    .write_target       (write_target),
    .write_address      (write_address),
    .write_data         (write_data),
    .finish             (finish),
    .busy               (busy),
    .settings_valid     (settings_valid),
    .pause              (pause),
    .chi2_cut           (chi2_cut),
    .window_low         (window_low),
    .window_high        (window_high),
    .mem_write_valid    (mem_write_valid),
    .mem_write_target   (mem_write_target),
    .mem_write_address  (mem_write_address),
    .mem_write_data     (mem_write_data),
    .mem_write_done     (mem_write_done),
    .drained            (drained),
    .drained_registered (drained_registered)
  );

endmodule
