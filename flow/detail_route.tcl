source flow/settings.tcl
source flow/common.tcl
open_stage global_route

# CLOCK ROUTING
source flow/clock_wires.tcl
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_dont_use $dont_use_cells
file mkdir $report_dir

# DETAILED ROUTE
set route_args [list -output_drc $report_dir/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Violations left after routing get diodes in place of filler cells, and the nets
# around them are routed again. The global route under them may keep a few gcells
# over capacity, so the diode reroute allows congestion, as in the global route stage.
for {set round 1} {$round <= $antenna_iterations} {incr round} {
  if {![check_antennas]} break
  remove_fillers
  repair_port_antennas $antenna_diode -ratio_margin $antenna_margin -allow_congestion
  filler_placement $filler_cells
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/antennas.rpt

save_stage detail_route
