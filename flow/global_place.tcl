source flow/settings.tcl
source flow/common.tcl
open_stage pdn
set_dont_use $dont_use_cells

# CHECKS
# The constraints are checked in full once the chains are stitched.
read_constraints func
check_macros
check_supplies

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

save_stage global_place
