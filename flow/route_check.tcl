source flow/settings.tcl
source flow/common.tcl
open_stage detail_place
file mkdir $report_dir

# GLOBAL ROUTE
# One global route of the placed design, to judge the floorplan by its congestion.
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose

# PICTURES
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1600 $report_dir/layout.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
save_image -area $area -width 1600 $report_dir/congestion.png
exit
