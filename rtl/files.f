rtl/axial_scan.sv
rtl/back_end.sv
rtl/bank_control.sv
rtl/candidate_store.sv
rtl/chi_square.sv
rtl/clock_gate.sv
rtl/cluster_input.sv
rtl/constant_memory.sv
rtl/core_settings.sv
rtl/enumerator.sv
rtl/event_align.sv
rtl/fit_array.sv
rtl/fit_column.sv
rtl/front_end.sv
rtl/gather.sv
rtl/handshake_sink.sv
rtl/handshake_source.sv
rtl/hit_buffer.sv
rtl/jtag_tap.sv
rtl/mbist_controller.sv
rtl/pattern_memory.sv
rtl/reset_sync.sv
rtl/ring_interface.sv
rtl/ring_node.sv
rtl/ring_registers.sv
rtl/road_input.sv
rtl/sram_512x32.sv
rtl/sram_512x64.sv
rtl/stereo_scan.sv
rtl/sync_bit.sv
rtl/track_output.sv
rtl/lemnos_tf.sv
