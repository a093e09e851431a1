set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc micron {value} { return [expr {$value / double($::dbu)}] }

# MACRO ROWS
# Macros whose heights overlap or nearly touch form one row.
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spans [list [micron [$box yMin]] [micron [$box yMax]] [micron [$box xMin]] [micron [$box xMax]]]
}
if {![llength $spans]} { fail "clock tree: no macro found to place the trunk by" }
set macro_rows {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high left right
  if {[llength $macro_rows] && $low <= [lindex $macro_rows end 1] + $clock_row_merge} {
    lassign [lindex $macro_rows end] row_low row_high row_macros
    lset macro_rows end [list $row_low [expr {max($row_high, $high)}] [linsert $row_macros end [list $left $right]]]
  } else {
    lappend macro_rows [list $low $high [list [list $left $right]]]
  }
}

# BANDS
# A band is a free strip between macro rows or between a row and the core edge. Cells
# between two bands, in a row's gap, belong to the band on their side of the row's
# midline, and cells beyond the outer bands to the nearest band.
set strips {}
set floor $core_bottom
foreach row $macro_rows {
  lappend strips [list $floor [lindex $row 0]]
  set floor [lindex $row 1]
}
lappend strips [list $floor $core_top]
set bands {}
foreach strip $strips {
  lassign $strip low high
  if {$high - $low >= $clock_band_min_height} { lappend bands [list $low $high [expr {($low + $high) / 2.0}]] }
}
set bands [lsort -real -decreasing -index 2 $bands]
if {![llength $bands]} { fail "clock tree: no band of $clock_band_min_height um between the macro rows" }
set band_splits {}
for {set index 1} {$index < [llength $bands]} {incr index} {
  lappend band_splits [expr {([lindex $bands $index-1 0] + [lindex $bands $index 1]) / 2.0}]
}
set zone_width [expr {($core_right - $core_left) / $clock_zone_columns}]

proc band_of {y} {
  set index 0
  foreach split $::band_splits {
    if {$y >= $split} break
    incr index
  }
  return $index
}

proc zone_of {x y} {
  set column [expr {int(($x - $::core_left) / $::zone_width)}]
  set column [expr {min(max($column, 0), $::clock_zone_columns - 1)}]
  return [list [band_of $y] $column]
}

proc zone_point {zone} {
  lassign $zone band column
  return [list [expr {$::core_left + ($column + 0.5) * $::zone_width}] [lindex $::bands $band 2]]
}

proc zone_name {zone} { return "band[lindex $zone 0]_column[lindex $zone 1]" }

puts "Clock tree: [llength $macro_rows] macro rows, [llength $bands] bands, [expr {[llength $bands] * $clock_zone_columns}] zones of [format %.0f $zone_width] um"
foreach band $bands {
  puts [format "  band from %.1f to %.1f um, tap line at %.1f um" {*}$band]
}

# TRUNK LINE
# The trunk runs straight down from the clock pin, so the pin must face a gap in every
# macro row that lies between it and the farthest band.
set clock_port [$block findBTerm $clock_tree_clock]
if {$clock_port eq "NULL"} { fail "clock tree: no port $clock_tree_clock" }
set root_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] placed pin_x pin_y
if {!$placed} { fail "clock tree: port $clock_tree_clock has no pin shape" }
set trunk_x [micron $pin_x]
set pin_y [micron $pin_y]
set trunk_low [lindex $bands end 2]
set trunk_high [lindex $bands 0 2]
foreach row $macro_rows {
  lassign $row low high row_macros
  set lowest [expr {min($pin_y, $trunk_low)}]
  set highest [expr {max($pin_y, $trunk_high)}]
  if {$high < $lowest || $low > $highest} continue
  foreach macro $row_macros {
    lassign $macro left right
    if {$trunk_x > $left - $side_halo && $trunk_x < $right + $side_halo} {
      fail "clock tree: the trunk at x = $trunk_x um from $clock_tree_clock runs into a macro row ($left to $right um)"
    }
  }
}
set root_y [expr {min(max($pin_y, $core_bottom + $clock_trunk_clearance), $core_top - $clock_trunk_clearance)}]
set crossing_y [expr {[llength $band_splits] ? [tcl::mathop::+ {*}$band_splits] / [llength $band_splits] : $trunk_low}]

# CELLS AND NETS
set clock_cell_count 0
proc clock_cell {master_name name point} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { fail "clock tree: no cell $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} { fail "clock tree: instance $name exists already" }
  place_at $inst $point
  incr ::clock_cell_count
  return $inst
}

proc place_at {inst point} {
  lassign $point x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# A net takes its driver's name with a suffix. Verilog has one name space for cells and
# nets, and route_6's ECO and clock check read their SPEF back without the clock nets
# that were named like their drivers, so they timed those wires as unloaded.
proc clock_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  if {$net eq "NULL"} { fail "clock tree: net ${name}_net exists already" }
  $net setSigType CLOCK
  return $net
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  fail "clock tree: [$inst getName] has no output"
}

proc input_pin {inst} {
  return [$inst findITerm [expr {[[$inst getMaster] getName] eq $::clock_gate_cell ? "CLK" : "A"}]]
}

proc clock_buffer {master name point source} {
  set inst [clock_cell $master $name $point]
  attach [input_pin $inst] $source
  set net [clock_net $name]
  attach [output_pin $inst] $net
  return $inst
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [micron $x] [micron $y]]
}

# SINKS
# Every load is a clock gate, walked in turn, or a sink: a register or a macro clock pin.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} { lappend loads $iterm }
  }
  return $loads
}

set gate_parent [dict create]
set gate_sinks [dict create]
set gate_children [dict create]
set free_sinks {}
proc walk_clock {net parent} {
  global gate_parent gate_sinks gate_children free_sinks
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      set name [$inst getName]
      dict set gate_parent $name $parent
      dict set gate_sinks $name {}
      dict set gate_children $name {}
      if {$parent ne ""} { dict lappend gate_children $parent $name }
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} { walk_clock $output $name }
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      fail "clock tree: $master [$inst getName] already stands on net [$net getName]; the tree starts from a placement without one"
    } elseif {$parent eq ""} {
      lappend free_sinks $iterm
    } else {
      dict lappend gate_sinks $parent $iterm
    }
  }
}
walk_clock $root_net ""

foreach {name parent} $gate_parent {
  if {$parent ne "" && [dict get $gate_parent $parent] ne "" } {
    fail "clock tree: $name sits behind two clock gates; the tree has levels for two at most"
  }
}
set sink_count [llength $free_sinks]
foreach {name sinks} $gate_sinks { incr sink_count [llength $sinks] }
puts "Clock tree: $sink_count sinks, [dict size $gate_parent] clock gates, [llength $free_sinks] sinks without a gate"

# CLUSTERS
# Points (x y item) are halved across their wider spread until each part holds at
# most size points within the reach.
proc split_points {points size {reach 1e9}} {
  set count [llength $points]
  set parts [expr {($count + $size - 1) / $size}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$parts <= 1 && ($count == 1 || max($spread_x, $spread_y) <= $reach)} { return [list $points] }
  set parts [expr {max($parts, 2)}]
  set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 0 : 1}] $points]
  set first_parts [expr {$parts / 2}]
  set first [expr {round(double($count) * $first_parts / $parts)}]
  set first [expr {min(max($first, $count - ($parts - $first_parts) * $size, 1), $first_parts * $size, $count - 1)}]
  return [concat [split_points [lrange $sorted 0 $first-1] $size $reach] [split_points [lrange $sorted $first end] $size $reach]]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Sinks of one gate, clustered bottom up within each band: leaf buffers of at most
# fanout loads within the reach of their level, then the gate parts, each with at most
# fanout clusters of the top level. A part goes to the zone that holds its centre. A
# cluster is {x y members}, and a sink {x y iterm}.
proc gate_parts {sinks levels} {
  set by_band [dict create]
  foreach iterm $sinks {
    set point [pin_point $iterm]
    dict lappend by_band [band_of [lindex $point 1]] [list {*}$point $iterm]
  }
  set parts {}
  foreach band [lsort -integer [dict keys $by_band]] {
    set items [dict get $by_band $band]
    for {set level 0} {$level < $levels} {incr level} {
      set items [lmap group [split_points $items $::clock_cluster_size [lindex $::clock_cluster_reach $level]] {
        list {*}[centre $group] $group
      }]
    }
    foreach part [split_points $items $::clock_cluster_size $::clock_part_reach] {
      lassign [centre $part] x y
      lappend parts [list [list $band [lindex [zone_of $x $y] 1]] $part]
    }
  }
  return $parts
}

# LEAVES
# Every part of one kind has the same number of levels, so a small part passes as
# many cells as a full one. A centre that falls on a macro takes the first member's place.
proc on_macro {x y} {
  foreach span $::spans {
    lassign $span low high left right
    if {$x > $left - $::side_halo && $x < $right + $::side_halo && $y > $low - $::side_halo && $y < $high + $::side_halo} { return 1 }
  }
  return 0
}

set leaf_count 0
proc build_cluster {source cluster level} {
  lassign $cluster x y members
  if {[on_macro $x $y]} { lassign [lindex $members 0] x y }
  set inst [clock_buffer $::clock_leaf_buffer "clock_leaf_[incr ::leaf_count]" [list $x $y] $source]
  set net [[output_pin $inst] getNet]
  foreach member $members {
    if {$level == 1} {
      attach [lindex $member 2] $net
    } else {
      build_cluster $net $member [expr {$level - 1}]
    }
  }
}

# SLOTS
# The gates and buffers of a zone stand on a grid around its tap, nearest first, so
# that legalization moves them little and each gate keeps its buffer beside it.
set slot_offsets {}
set gate_width [micron [[[ord::get_db] findMaster $clock_gate_cell] getWidth]]
set slot_pitch_x [expr {$gate_width + [micron [[[ord::get_db] findMaster $clock_gate_buffer] getWidth]] + 4.0}]
set slot_pitch_y [expr {2 * [micron [[[ord::get_db] findMaster $clock_gate_cell] getHeight]]}]
for {set column -8} {$column <= 8} {incr column} {
  for {set row -8} {$row <= 8} {incr row} {
    set dx [expr {$column * $slot_pitch_x}]
    set dy [expr {$row * $slot_pitch_y}]
    lappend slot_offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
  }
}
set slot_offsets [lsort -real -index 0 $slot_offsets]
set slots_used [dict create]
proc next_slot {zone} {
  set index [expr {[dict exists $::slots_used $zone] ? [dict get $::slots_used $zone] : 0}]
  if {$index >= [llength $::slot_offsets]} { fail "clock tree: more than [llength $::slot_offsets] cells at the tap of [zone_name $zone]" }
  dict set ::slots_used $zone [expr {$index + 1}]
  lassign [zone_point $zone] x y
  lassign [lindex $::slot_offsets $index] distance dx dy
  return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

proc beside {point} {
  lassign $point x y
  return [list [expr {$x + $::gate_width + 2.0}] $y]
}

# GATE PARTS
# The first part keeps the gate itself. A clone takes every input of the original but
# its clock.
set clone_count 0
set clones_made 0
set gate_pairs {}
proc gate_part {name index zone} {
  set original [$::block findInst $name]
  set point [next_slot $zone]
  if {$index == 0} {
    set inst $original
    place_at $inst $point
  } else {
    set inst [clock_cell $::clock_gate_cell "${name}_clone$index" $point]
    foreach iterm [$original getITerms] {
      set terminal [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $terminal eq "CLK" || [$iterm getNet] eq "NULL"} continue
      attach [$inst findITerm $terminal] [$iterm getNet]
    }
    incr ::clones_made
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL" || $index > 0} {
    set output [clock_net "[$inst getName]_gated"]
    attach [$inst findITerm GCLK] $output
  }
  set buffer [clock_buffer $::clock_gate_buffer "clock_gate_buffer_[incr ::clone_count]" [beside $point] $output]
  lappend ::gate_pairs [list $inst $buffer]
  return [list $inst [[output_pin $buffer] getNet]]
}

# ZONE LOADS
# Parent parts (gates that drive register gates) take the zone buffer's net, and leaf
# parts of the first gate level, and the stand-ins of the free registers, a tap buffer's.
set zone_parents [dict create]
set zone_leaves [dict create]
set register_parts [dict create]

foreach name [lsort [dict keys $gate_parent]] {
  if {[dict get $gate_parent $name] eq ""} continue
  set index 0
  foreach part [gate_parts [dict get $gate_sinks $name] $clock_register_leaf_levels] {
    lassign $part zone clusters
    lassign [gate_part $name $index $zone] inst source
    foreach cluster $clusters { build_cluster $source $cluster $clock_register_leaf_levels }
    dict lappend register_parts $name [list $zone [$inst findITerm CLK]]
    incr index
  }
}

foreach name [lsort [dict keys $gate_parent]] {
  if {[dict get $gate_parent $name] ne ""} continue
  set index 0
  set children [dict create]
  foreach child [dict get $gate_children $name] {
    if {![dict exists $register_parts $child]} { fail "clock tree: register gate $child drives no sink" }
    foreach part [dict get $register_parts $child] {
      lassign $part zone clock_pin
      dict lappend children $zone [list {*}[zone_point $zone] $clock_pin]
    }
  }
  foreach zone [lsort [dict keys $children]] {
    foreach group [split_points [dict get $children $zone] $clock_cluster_size] {
      lassign [gate_part $name $index $zone] inst source
      foreach item $group { attach [lindex $item 2] $source }
      dict lappend zone_parents $zone [$inst findITerm CLK]
      incr index
    }
  }
  foreach part [gate_parts [dict get $gate_sinks $name] $clock_gate_leaf_levels] {
    lassign $part zone clusters
    lassign [gate_part $name $index $zone] inst source
    foreach cluster $clusters { build_cluster $source $cluster $clock_gate_leaf_levels }
    dict lappend zone_leaves $zone [$inst findITerm CLK]
    incr index
  }
  if {!$index} { fail "clock tree: gate $name drives no sink" }
}

# The stand-in takes a gate's place on the free registers, so that they pass as many
# cells as the gated ones.
set standin_count 0
foreach part [gate_parts $free_sinks $clock_gate_leaf_levels] {
  lassign $part zone clusters
  set point [next_slot $zone]
  set standin [clock_cell $clock_standin_buffer "clock_standin_[incr standin_count]" $point]
  set output [clock_net "clock_standin_$standin_count"]
  attach [output_pin $standin] $output
  set buffer [clock_buffer $clock_gate_buffer "clock_gate_buffer_[incr clone_count]" [beside $point] $output]
  lappend gate_pairs [list $standin $buffer]
  foreach cluster $clusters { build_cluster [[output_pin $buffer] getNet] $cluster $clock_gate_leaf_levels }
  dict lappend zone_leaves $zone [input_pin $standin]
}

# TRUNK
# The side buffers stand midway between their two zones, so that both arms below them
# are equally long.
set root [clock_buffer $clock_trunk_buffer clock_root [list $trunk_x $root_y] $root_net]
set crossing [clock_buffer $clock_trunk_buffer clock_crossing [list $trunk_x $crossing_y] [[output_pin $root] getNet]]
set crossing_net [[output_pin $crossing] getNet]
set trunk_nets [list [[output_pin $root] getNet] $crossing_net]

set zones [lsort -unique [concat [dict keys $zone_parents] [dict keys $zone_leaves]]]
set zone_buffer_count 0
set tap_buffer_count 0
set sides [dict create]
foreach zone $zones {
  set loads [expr {[dict exists $zone_parents $zone] ? [dict get $zone_parents $zone] : {}}]
  set leaves [expr {[dict exists $zone_leaves $zone] ? [dict get $zone_leaves $zone] : {}}]
  set point [zone_point $zone]
  for {set first 0} {$first < [llength $leaves]} {incr first $clock_cluster_size} {
    set tap [clock_cell $clock_trunk_buffer "clock_tap_[zone_name $zone]_[incr tap_buffer_count]" [next_slot $zone]]
    set net [clock_net [$tap getName]]
    attach [output_pin $tap] $net
    foreach iterm [lrange $leaves $first [expr {$first + $clock_cluster_size - 1}]] { attach $iterm $net }
    lappend loads [input_pin $tap]
  }
  set side [list [lindex $zone 0] [expr {[lindex $point 0] < $trunk_x ? "west" : "east"}]]
  for {set first 0} {$first < [llength $loads]} {incr first $clock_cluster_size} {
    set buffer [clock_cell $clock_trunk_buffer "clock_zone_[zone_name $zone]_[incr zone_buffer_count]" [next_slot $zone]]
    set net [clock_net [$buffer getName]]
    attach [output_pin $buffer] $net
    foreach iterm [lrange $loads $first [expr {$first + $clock_cluster_size - 1}]] { attach $iterm $net }
    dict lappend sides $side [list {*}$point [input_pin $buffer]]
  }
}

set band_buffers [dict create]
foreach side [lsort [dict keys $sides]] {
  lassign $side band direction
  set loads [dict get $sides $side]
  if {[llength $loads] > $clock_cluster_size} { fail "clock tree: [llength $loads] zone buffers on the $direction side of band $band" }
  set zone_xs [lsort -unique -real [lmap item $loads {lindex $item 0}]]
  set x [expr {([lindex $zone_xs 0] + [lindex $zone_xs end]) / 2.0}]
  if {![dict exists $band_buffers $band]} {
    set buffer [clock_buffer $clock_trunk_buffer "clock_band$band" [list $trunk_x [lindex $bands $band 2]] $crossing_net]
    dict set band_buffers $band [[output_pin $buffer] getNet]
    lappend trunk_nets [dict get $band_buffers $band]
  }
  set buffer [clock_buffer $clock_trunk_buffer "clock_side_band${band}_$direction" [list $x [lindex $bands $band 2]] [dict get $band_buffers $band]]
  set net [[output_pin $buffer] getNet]
  foreach item $loads { attach [lindex $item 2] $net }
  lappend trunk_nets $net
}
if {[dict size $band_buffers] > $clock_cluster_size} { fail "clock tree: [dict size $band_buffers] band buffers on the crossing buffer" }
if {[llength [clock_loads $root_net]] != 1} { fail "clock tree: [llength [clock_loads $root_net]] loads left on $clock_tree_clock" }

# TRUNK RULE
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# GATE BUFFERS
# Legalization moves a gate and its buffer apart where the tap is crowded, which loads
# the weak gate with up to 30 fF of wire. Each buffer is therefore put against its
# legalized gate and legalized once more.
detailed_placement
foreach pair $gate_pairs {
  lassign $pair gate buffer
  lassign [$gate getLocation] x y
  $buffer setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
}
detailed_placement

puts "Clock tree of $clock_tree_clock: $clock_cell_count cells added ($clones_made gate clones, [llength $zones] zones,\
  $zone_buffer_count zone and $tap_buffer_count tap buffers, $standin_count stand-ins, $leaf_count leaf buffers)"

# OTHER CLOCKS
# The slower clocks get the stock tree, built on their own nets and those behind their
# gates and inverters. Buffers at the shorter distance keep the top nets of their gated
# trees within the fanout limit, which 600 um did not.
set other_nets {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name eq $clock_tree_clock} continue
  foreach source [get_property $clock sources] {
    set queue [list [[$block findBTerm [get_full_name $source]] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lappend other_nets [$net getName]
      foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master ne $clock_gate_cell && ![string match sg13g2_inv_* $master]} continue
        set output [[output_pin $inst] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
}
if {[llength $other_nets]} {
  clock_tree_synthesis -clk_nets $other_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -repair_clock_nets
}
