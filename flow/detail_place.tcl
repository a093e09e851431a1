source flow/settings.tcl
source flow/common.tcl
open_stage stitch
set_dont_use $dont_use_cells
read_constraints func

# CROSSING
# The partial blockage over the crossing only guides global placement. The legalizer
# treats any blockage as hard and would push the cells already there into the bands.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
if {$repair_timing_after_place} {
  repair_timing -setup -setup_margin $setup_margin
}

# REBUFFER CHAINS
cut_rebuffer_chains
estimate_parasitics -placement

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# Buffers from the repair get their supply pins here.
global_connect
check_supplies
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

save_stage detail_place
