source flow/settings.tcl
source flow/common.tcl
open_stage cts

# CLOCK ROUTING
source flow/clock_wires.tcl
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_dont_use $dont_use_cells

# SHIFT MODE
# The scan paths are timed only with scan_en free, so their hold repair and the
# buffering of the raw reset through the test-mode bypass happen in this mode.
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design

# TDO SCAN ENABLE
# The tdo register captures on the falling edge of tck, so scan_en has half a shift
# period less to reach it than any other flop, about 2 ns after its 16 ns budget. The
# tree that fans scan_en out to every chain took 3.2 ns there (route_8: -1.12 ns), so
# once the tree is built this register's enable takes a buffer of its own from the port,
# beside the port buffer.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set tdo_register [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets [[[$block findBTerm tdo] getNet] getName]] -filter "direction == output"]]]
while {[string match *buf* [get_property [get_cells $tdo_register] ref_name]]} {
  set input_net [get_nets -of_objects [get_pins $tdo_register/A]]
  set tdo_register [get_full_name [get_cells -of_objects [get_pins -of_objects $input_net -filter "direction == output"]]]
}
set tdo_enable [[$block findInst $tdo_register] findITerm SCE]
if {$tdo_enable eq "NULL"} {
  error "tdo register $tdo_register has no scan enable"
}
set tdo_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] tdo_scan_enable]
$tdo_buffer setLocation {*}[[$block findInst $tdo_register] getLocation]
$tdo_buffer setPlacementStatus PLACED
set tdo_enable_net [odb::dbNet_create $block tdo_scan_enable]
$scan_enable_net setDoNotTouch 0
[$tdo_buffer findITerm A] connect $scan_enable_net
$scan_enable_net setDoNotTouch 1
[$tdo_buffer findITerm X] connect $tdo_enable_net
$tdo_enable disconnect
$tdo_enable connect $tdo_enable_net
puts "tdo register $tdo_register: scan enable from the port through tdo_scan_enable"
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -hold -hold_margin $hold_margin -max_iterations $repair_iterations
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage shift_repair
