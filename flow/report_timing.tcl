source flow/settings.tcl
source flow/common.tcl
set mode $::env(MODE)
set corners slow
open_stage detail_place
read_constraints $mode
estimate_parasitics -placement

# SLOW CORNER, PLACED
set report $report_dir/timing_$mode.txt
file mkdir $report_dir
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
foreach clock {clk ring_clk tck} {
  report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report
}
puts "Placed timing, $mode, slow corner: [sta::format_time [sta::worst_slack_cmd max] 3] ns worst setup slack, [sta::format_time [sta::total_negative_slack_cmd max] 3] ns TNS"
