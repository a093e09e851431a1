source flow/settings.tcl
source flow/common.tcl
open_stage shift_repair

# CLOCK ROUTING
source flow/clock_wires.tcl
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
file mkdir $report_dir

# MACRO OBSTRUCTIONS
# The macros' own Metal4 holds their supply pins, with open tracks between them. In
# route_13 the global router sent eight nets over A3 and P1 on those tracks, and the
# ECO's full route left them shorted to the supply pins near the pin edges; a probe that
# blocked Metal4 for the detailed router alone cleared A3 but not P1, whose guides
# still crossed it. Metal4 over every macro is therefore obstructed from the global
# route on. route_13's routed design had Metal4 inside a macro outline on five nets, so
# the capacity given up is small. Metal5 over the macros stays free.
set macro_obstruction_layer [[ord::get_db_tech] findLayer Metal4]
set obstructed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] $macro_obstruction_layer \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr obstructed
}
puts "Metal4 obstructions over $obstructed macros"

# GLOBAL ROUTE
# The north-east mouth of the crossing, beside A3's west edge, and P1's pin edge keep
# a few cells one track over. route_6 cleared them within the stock 50 rip-up rounds,
# while later placements did not clear them in 200 (route_7, route_8), and the router
# then ran for over 40 minutes. The last route, which the detailed router takes,
# therefore stops after 50 rounds and keeps what is left, and its congestion report
# lists it. The routes before it only give the repairs their parasitics, and stop
# after 10 rounds. In route_9 the incremental route after the electrical repair,
# which had no limit of its own, was still ripping up after 40 minutes.
set congestion_iterations 50
set repair_route_iterations 10
pin_access
global_route -congestion_iterations $repair_route_iterations -allow_congestion \
  -congestion_report_file $report_dir/global_route_first_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED WIRES
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations $repair_route_iterations -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_iterations $route_repair_iterations

# The chain cut resizes the buffers that it keeps. On global-route parasitics that
# stopped the stage (GRT-0267, a net of removed buffers with disconnected segments),
# so it runs on placement parasitics, as the hold repair does.
estimate_parasitics -placement
cut_rebuffer_chains

# Hold is repaired on placement parasitics. On global-route parasitics each batch of
# hold buffers was routed again before the next, and the repair took 90 minutes in
# route_2. Hold paths are short, so their wires change little between the two.
repair_timing -hold -hold_margin $hold_margin -max_iterations $repair_iterations

# Timing repair can resize a driver down or take a buffer out, and in the first routed
# run it left gate enables with 5 ns slews, so the electrical repair runs again after it.
# The design is then routed again in full: in route_3 the incremental router crashed
# here in its callback from detailed_placement, after the chain cut and the hold repair.
repair_design
detailed_placement
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $report_dir/global_route_congestion.rpt

# ANTENNAS
# Diodes go in before the filler cells take the free sites. The diode nets are routed
# again incrementally, and without -allow_congestion that route rips up every net over
# a gcell still over capacity, for up to 31 rounds: in route_9 it had not ended after
# 58 minutes. The overflow left here is the detailed router's to clear, as above.
repair_port_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin \
  -allow_congestion
check_placement -verbose

# FILLER CELLS
# Plain fill only, because the kit's decap cells can break M1.b.
filler_placement $filler_cells
global_connect
check_supplies

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

save_stage global_route
