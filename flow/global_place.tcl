source flow/settings.tcl
source flow/common.tcl
open_stage pdn
set_dont_use $dont_use_cells

# CHECKS
# The constraints are checked in full once the chains are stitched.
read_constraints func
check_macros
check_supplies

# FIT ARRAY REGION
# The fit array and chi-square belong in band L beside the constant memories. Left
# free, the placer drew part of them towards the candidate store in band U: in route_8
# one column and parts of the multipliers stood in band U, 500 um from their product
# registers (4.1 ns of slew on a product input, -0.64 ns on the products). Their
# registers, with the logic in front of the products, accumulators, squares and
# results back to the next registers, are held in band L east of the crossing's
# west edge. The region is inclusive, so other cells may stand in it too.
set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set lowest [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
set band_bottom [tcl::mathfunc::max {*}[lmap box $macro_boxes {expr {[lindex $box 1] == $lowest ? [lindex $box 3] : $lowest}}]]
set band_top [tcl::mathfunc::min {*}[lmap box $macro_boxes {expr {[lindex $box 1] > $band_bottom ? [lindex $box 1] : inf}}]]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set band_west [$core xMin]
foreach box $macro_boxes {
  if {[lindex $box 1] == $band_top && [lindex $box 2] < $centre_x} {
    set band_west [expr {max($band_west, [lindex $box 2])}]
  }
}


proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {_(s?df|dl|s?lgcp)} [$master getName]]}]
}

set members [dict create]
set frontier {}
foreach inst [$block getInsts] {
  regsub -all {\\} [$inst getName] {} name
  if {[regexp {^u_back\.(u_fit\.|u_chi_square\.|result)} $name]} {
    dict set members [$inst getName] $inst
    if {[regexp {^u_back\.(u_fit\.g_column\[[0-9]\]\.u_column\.(product|accumulator)|u_chi_square\.|result)} $name]} {
      lappend frontier $inst
    }
  }
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $members [$source getName]] || [sequential $source]} continue
        dict set members [$source getName] $source
        lappend next $source
      }
    }
  }
  set frontier $next
}
if {[dict size $members] < 10000} {
  fail "fit array region holds only [dict size $members] cells"
}

set region [odb::dbRegion_create $block fit_array]
odb::dbBox_create $region $band_west $band_bottom [$core xMax] $band_top
set group [odb::dbGroup_create $region fit_array]
dict for {name inst} $members {
  $group addInst $inst
}
puts [format "Fit array region %.1f %.1f %.1f %.1f um, %d cells" \
  {*}[lmap value [list $band_west $band_bottom [$core xMax] $band_top] {expr {$value / double([$block getDbUnitsPerMicron])}}] [dict size $members]]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

save_stage global_place
