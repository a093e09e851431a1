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

# PORT BUFFERS
# Every port that switches meets a buffer of its own, placed at the pin, so that the
# block's ports present one known load and drive (route_13 had 18 ports that met
# logic directly). buffer_ports leaves out the clock inputs, which drive the tree's
# root buffers, and the inputs under case analysis. Those others get a buffer here,
# because insert_buffer crashed while naming its cell on this block. The port nets are
# dont_touch, so that no later repair takes a buffer out, while the buffers can still
# be sized.
buffer_ports -inputs -buffer_cell $port_input_buffer
buffer_ports -outputs -buffer_cell $port_output_buffer
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set input_master [[ord::get_db] findMaster $port_input_buffer]
set port_buffers {}
set inserted 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $net in $clock_nets} continue
  set others [$net getITerms]
  if {![llength $others]} continue
  set buffered [expr {[llength $others] == 1
    && [string match sg13g2_buf_* [[[[lindex $others 0] getInst] getMaster] getName]]}]
  if {!$buffered} {
    if {[$bterm getIoType] ne "INPUT"} {
      fail "output [$bterm getName] has no buffer after buffer_ports"
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $input_master "port_buffer_$name"]
    set output [odb::dbNet_create $block "${name}_buffered"]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set pin [$bterm getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    incr inserted
    set others [$net getITerms]
  }
  foreach iterm $others {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 1} {
      fail "port [$bterm getName] still meets [$inst getName] without a buffer"
    }
    lappend port_buffers [$inst getName]
  }
  $net setDoNotTouch 1
}
puts "Port buffers: [llength $port_buffers], $inserted of them after buffer_ports"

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
