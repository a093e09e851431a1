# RESETS
# rst_n, ring_rst_n and trst_n are asynchronous inputs, each into its own two-stage
# synchronizer (in scan test, through the bypass, into every register of its domain).
# The paths to registers get an upper bound without clock latency instead of a clock
# edge, and no hold check, because the synchronizer takes the reset on its own clock.
set reset_ports [get_ports {rst_n ring_rst_n trst_n}]
set_max_delay 8.695 -ignore_clock_latency -from $reset_ports -to [all_registers]
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# clk, ring_clk and tck are asynchronous. Every path between them is a four-phase
# level handshake (request and acknowledge through two-flop synchronizers, data held
# stable while the request is high), so each direction is bounded by the core period
# without clock latency, and hold is not checked across the boundary. The bounds name
# registers, so that port paths keep the timing of their own budget.
set_max_delay 8.695 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock ring_clk]

# Same handshake scheme as above, ring side to core side.
set_max_delay 8.695 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [all_registers -clock clk]

# The BIST start request crosses from the TAP to the core by the same handshake.
set_max_delay 8.695 -ignore_clock_latency -from [all_registers -clock tck] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock tck] -to [all_registers -clock clk]

# Its acknowledge and the BIST status return to the TAP through two-flop
# synchronizers, core to TAP.
set_max_delay 8.695 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock tck]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock tck]
