source flow/settings.tcl
source flow/common.tcl
source flow/eco_common.tcl

# Repairs on the routed ECO database that route only the nets they change, so that
# the extraction they judge by stays close to the one after their route. The ECO's full
# route moved route_14's clock tree from its planned 1.967 to 2.410 ns to 1.83 to
# 2.75 ns, left one hold miss of 0.8 ps at fast and a recovery miss of 0.156 ns in
# shift, and left slew and capacitance pins that its repairs had judged met. The clock
# session balances clk again, the shift session repairs recovery and hold in shift,
# and the func session repairs as the ECO does, routes and saves eco_fix.
set mode $::env(MODE)

if {$mode eq "func"} {
  set gate_view $build_dir/eco_fix_gate_limit_slow.lib
  write_gate_enable_limit [lindex $corner_libs(slow) 0] $gate_view
  lset corner_libs(slow) 0 $gate_view
  lappend corners typ
}

if {$mode eq "clock"} {
  open_stage eco
  set constraint_mode func
} elseif {$mode eq "shift"} {
  open_stage eco_fix_clock
  set constraint_mode shift
} elseif {$mode eq "func"} {
  open_stage eco_fix_shift
  set constraint_mode func
} else {
  fail "MODE must be clock, shift or func, not $mode"
}

# CLOCK ROUTING
source flow/clock_wires.tcl
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_dont_use $dont_use_cells
file mkdir $report_dir

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
read_routed_parasitics eco_fix_${mode}_before
set ::clock_tree_built 1
read_constraints $constraint_mode
set_propagated_clock [all_clocks]
report_figures "fix before"

start_edits

if {$mode eq "clock"} {
  # BALANCE
  # The same balance as the ECO's, now on the extraction of the routed tree. ring_clk
  # is within its skew limit and is left as routed.
  rename remove_buffers remove_buffers_tool
  proc remove_buffers {args} { bypass_buffers $args }
  source flow/clock_balance.tcl
  balance_clock_tree clk $clock_balance_window
  rename remove_buffers {}
  rename remove_buffers_tool remove_buffers
} elseif {$mode eq "shift"} {
  # SHIFT REPAIR
  # In shift the resets reach every register through the test-mode bypass under a
  # one-period bound, which the recovery checks time as setup.
  repair_timing -setup -setup_margin $setup_margin -hold -hold_margin $hold_margin \
    -max_iterations $repair_iterations
  cut_rebuffer_chains -bypass
} else {
  func_repairs
}
finish_edits

if {$mode ne "func"} {
  save_stage eco_fix_$mode
  exit
}

route_and_fill changed eco_fix
save_stage eco_fix
read_routed_parasitics eco_fix_after
report_figures "fix after"
report_design_area
