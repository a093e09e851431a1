source flow/settings.tcl
source flow/common.tcl

# The sign-off SDC procedures refuse to replace an input delay with a reference pin, and
# OpenSTA cannot drop a mode's constraints, so each step takes its own session. The
# clock session balances the routed tree on extracted parasitics and leaves
# eco_clock, the shift session repairs shift-mode hold and leaves eco_shift, and the
# func session repairs, routes and saves eco.
set mode $::env(MODE)

# GATE ENABLE LIMIT
# The clock gates' setup requirement grows with the enable slew, and Liberty's limit of
# 2.5 ns left the index gates' enables near 1 ns in route_2, where the requirement is
# 0.28 ns above its value at a sharp edge. The func session reads a run-time copy of
# the slow view whose GATE limit is gate_enable_slew, so that electrical repair mends
# those nets. Sign-off keeps the kit's view.
proc write_gate_enable_limit {source target} {
  global clock_gate_cell gate_enable_slew
  set file [open $source]
  set text [read $file]
  close $file
  set cell [string first "cell ($clock_gate_cell)" $text]
  set pin [expr {$cell < 0 ? -1 : [string first "pin (GATE)" $text $cell]}]
  set limit [expr {$pin < 0 ? -1 : [string first "max_transition" $text $pin]}]
  set next_pin [expr {$pin < 0 ? -1 : [string first "pin (" $text $pin+1]}]
  if {$limit < 0 || ($next_pin >= 0 && $limit > $next_pin)} {
    fail "$source has no max_transition on $clock_gate_cell/GATE"
  }
  set end [string first ";" $text $limit]
  set file [open $target w]
  puts -nonewline $file [string replace $text $limit $end "max_transition : $gate_enable_slew;"]
  close $file
}

if {$mode eq "func"} {
  set gate_view $build_dir/eco_gate_limit_slow.lib
  write_gate_enable_limit [lindex $corner_libs(slow) 0] $gate_view
  lset corner_libs(slow) 0 $gate_view
}

# The macros' input pins have their tightest slew limits in the typical and fast views
# (0.476 and 0.38 ns against 0.595 ns at slow), and route_6 missed them at typical on
# six self-test pins. The func session therefore repairs with the typical corner too.
if {$mode eq "func"} {
  lappend corners typ
}

if {$mode eq "clock"} {
  open_stage detail_route
  set constraint_mode func

  # NET NAMES
  # The designed tree of route_6 named each buffer and the net that it drives alike.
  # read_spef then left those nets without parasitics, and the ECO balanced and
  # repaired on unloaded clock wires, so such nets take a suffix before extraction.
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename [$net getName]_net
    incr renamed
  }
  puts "Nets renamed apart from an instance of the same name: $renamed"
} elseif {$mode eq "shift"} {
  open_stage eco_clock
  set constraint_mode shift
} elseif {$mode eq "func"} {
  open_stage eco_shift
  set constraint_mode func
} else {
  fail "MODE must be clock, shift or func, not $mode"
}

# CLOCK ROUTING
source flow/clock_wires.tcl
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_dont_use $dont_use_cells
file mkdir $report_dir

# ROUTED PARASITICS
# The extraction rules are nominal. Each corner reads the nominal extraction with its
# capacitance scaled in the SPEF header, as sign-off does. adjust_rc scaled only the
# resistance, which left the slow corner's wire capacitance 12% under sign-off's.
# Nets that an earlier session changed have no wires yet (5,382 in route_2's func
# session, 361 of them clock nets), and would time with their pin loads alone. Their
# placement estimate is appended to each corner's SPEF.
# extract_parasitics rewrites the wires that it reads, so the database is extracted in
# a child session (flow/extract.tcl) and the wires here stay as the router left them
# for any later save.
proc read_routed_parasitics {name} {
  global build_dir report_dir routed_parasitics
  set db $build_dir/${name}_extract.odb
  set spef $build_dir/$name.spef
  file delete $spef
  write_db $db
  set log $report_dir/extract_$name.log
  if {[catch {exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -no_splash -exit flow/extract.tcl > $log 2>@1} message]} {
    fail "extraction of $name stopped, log in $log: $message"
  }
  file delete $db
  if {![file exists $spef] || [file size $spef] == 0} {
    fail "extraction of $name wrote no SPEF, log in $log"
  }
  set routed_parasitics $name
  read_corner_parasitics $name 1.0
}

proc read_corner_parasitics {name factor} {
  global corners extraction_cap_scale build_dir
  set unrouted [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set unrouted [$net getName] 1
  }
  if {[dict size $unrouted]} {
    estimate_parasitics -placement -spef_file $build_dir/${name}_estimate.spef
  }
  foreach corner $corners {
    set spef $build_dir/${name}_$corner.spef
    scale_spef_capacitance $build_dir/$name.spef $spef [expr {[dict get $extraction_cap_scale $corner] * $factor}]
    if {[dict size $unrouted]} {
      append_estimates $build_dir/${name}_estimate_$corner.spef $spef $unrouted
    }
    read_spef -corner $corner $spef
  }
  puts "Nets without wires, timed on their placement estimate: [dict size $unrouted]"
}

proc scale_spef_capacitance {source target factor} {
  set input [open $source]
  set output [open $target w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $factor}] $unit"
      set scaled 1
      break
    }
    puts $output $line
  }
  if {$scaled} { fcopy $input $output }
  close $input
  close $output
  if {!$scaled} { fail "$source has no C_UNIT line" }
}

# The estimate names nets in full and gives resistance in kilohm, the extraction ohm.
proc append_estimates {source target nets} {
  set input [open $source]
  set text [read $input]
  close $input
  set output [open $target a]
  set found 0
  foreach block [lrange [split [string map [list "\n*D_NET " \x01] $text] \x01] 1 end] {
    if {![dict exists $nets [lindex [split $block] 0]]} continue
    set section ""
    set lines {}
    foreach line [split $block \n] {
      if {[string match {\**} $line]} {
        set section $line
      } elseif {[string match {\*RES*} $section] && [regexp {^(\S+\s+\S+\s+\S+\s+)(\S+)\s*$} $line -> head value]} {
        set line "$head[expr {$value * 1000.0}]"
      }
      lappend lines $line
    }
    puts $output "*D_NET [join $lines \n]"
    incr found
  }
  close $output
  if {$found != [dict size $nets]} {
    puts "Nets without wires and without an estimate, timed on pin loads: [expr {[dict size $nets] - $found}]"
  }
}

define_process_corner -ext_model_index 0 X
read_routed_parasitics eco_${mode}_before
set ::clock_tree_built 1
read_constraints $constraint_mode
set_propagated_clock [all_clocks]

# FIGURES
proc violator_count {check corner} {
  sta::redirect_string_begin
  report_check_types $check -violators -scenes $corner
  return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

proc report_figures {label} {
  global corners mode constraint_mode
  foreach corner $corners {
    set setup [expr {[sta::worst_slack_scene $corner max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $corner min] * 1e9}]
    puts [format "ECO %s, %s, %s: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, fanout %d" \
      $label $constraint_mode $corner $setup $hold [violator_count -max_slew $corner] \
      [violator_count -max_capacitance $corner] [violator_count -max_fanout $corner]]
  }
}

report_figures before

# CELL AND NET RECORD
# Taken before any edit, so that the cells which stay can be held in place and the
# nets that changed lose their detailed wires.
proc cell_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}

proc net_record {} {
  set record {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set record [$net getName] [net_pins $net]
  }
  return $record
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# EDIT ROUNDS
# On a routed design repair_timing switches to detailed-route parasitics, and then
# legalizes the whole placement after every hold buffer (about a minute each on this
# block). The repairs run on placement parasitics instead, which keep the extracted
# values of the nets they leave alone, and the new cells are legalized once at the end
# of the round.
proc start_edits {} {
  global cells_before nets_before
  remove_fillers
  set cells_before [cell_record]
  set nets_before [net_record]
  global_route -start_incremental
  est::set_parasitics_src placement
  rename design_is_routed design_is_routed_database
  proc design_is_routed {args} { return 0 }
}

# Cells that kept their master are locked, so only new and resized cells move and the
# routes of the rest stay valid. A net whose pins changed, or whose cells moved or
# changed master, is routed again from its new global route. So is every net on a
# macro pin or a port. Once, an extraction in the same session had rewritten those
# wires with a turn into the extended pin end (DRT-1010). With the extraction in a
# session of its own, a trial build that kept them (route_11) left 64 shorts on Metal4
# and Metal5 against the supplies and the macros at the pin edges of A3 and P1 after
# 20 iterations, and 84 after routing the marked nets again. Keeping those wires was
# its one difference in routing from the probe on route_10's database that came out
# clean, so they are routed again with their pins.
proc finish_edits {} {
  global cells_before nets_before
  rename design_is_routed {}
  rename design_is_routed_database design_is_routed
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set cut 0
  set rules_dropped 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]
      || [llength [$net getBTerms]]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set record [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $record
          || [[$inst getMaster] isBlock]} {
        set changed 1
      }
    }
    if {$changed} {
      odb::dbWire_destroy $wire
      incr cut
      # The incremental router stopped with a heap underflow (GRT-0183) on the trunk
      # net clock_band0_net in route_8, so a net routed again drops the trunk's wide
      # rule. Trunk nets that keep their wires keep it.
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rules_dropped
      }
    }
  }
  puts "Detailed wires removed from $cut changed nets, wide rule dropped on $rules_dropped"

  # Gcells left over capacity by the global route stage would make this route rip up
  # every net across them for up to 31 rounds. The detailed route below clears them.
  global_route -end_incremental -allow_congestion
}

# EXTRACTED LOADS
# repair_design sizes and buffers a net by its own placement estimate, which put the
# long buf_1 nets of route_2 at 90 to 160 fF where the extraction read 300 to 410 fF,
# so it left them over their limits. Before the repairs, the extraction is read with
# its capacitance raised by the routing spread, and each driver still over its slew or
# capacitance limit at the slow corner steps up in its drive family. Sizing leaves the
# wires as they are, so the extraction stays valid.
proc size_extracted_violators {} {
  global routed_parasitics eco_route_spread
  read_corner_parasitics $routed_parasitics $eco_route_spread
  set sized 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set drivers {}
    foreach check {-max_slew -max_capacitance} {
      sta::redirect_string_begin
      report_check_types $check -violators -scenes slow
      foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
          set driver [sizable_driver [sta::find_pin $name]]
          if {$driver ne "" && $driver ni $drivers} { lappend drivers $driver }
        }
      }
    }
    set stepped 0
    foreach inst $drivers {
      incr stepped [step_up_drive $inst]
    }
    incr sized $stepped
    if {!$stepped} break
  }
  puts "Drivers sized up against the extraction: $sized"
  read_corner_parasitics $routed_parasitics 1.0
}

# MACRO INPUTS
# Self-test controls and data reach the macros from the controller in band U, several
# hundred micrometres away, and a strong driver at the far end cannot bring the wire's
# slew under the macros' limits at typical and fast (route_8: S0's A_BIST_MEN at
# 0.676 ns slow and 0.530 ns typical). Such a pin gets a buffer at the pin.
proc buffer_macro_inputs {} {
  global eco_macro_input_slew eco_macro_input_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set targets {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*"] -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $eco_macro_input_slew} {
      lappend targets $pin
    }
  }
  foreach pin $targets {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $eco_macro_input_buffer -load_pins $pin -location $location \
      -buffer_name macro_input -net_name macro_input
  }
  puts "Macro inputs buffered at the pin: [llength $targets]"
}

# Clock cells, macros and cells held by dont_touch are left to their own steps.
proc sizable_driver {pin} {
  global balance_delay_names
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} { return "" }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] ne "output"} continue
    if {[$other is_top_level_port]} { return "" }
    set inst [$other instance]
    set db_inst [sta::sta_to_db_inst $inst]
    set name [get_full_name $inst]
    if {[[$db_inst getMaster] isBlock] || [$db_inst isDoNotTouch] || [string match clk* $name]
        || [regexp $balance_delay_names $name] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      return ""
    }
    return $inst
  }
  return ""
}

proc step_up_drive {inst} {
  global dont_use_cells
  set master [get_property $inst ref_name]
  if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} { return 0 }
  set next ""
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set candidate [get_name $cell]
    if {![regexp {_([0-9]+)$} $candidate -> size] || $size <= $drive || $candidate in $dont_use_cells} continue
    if {$next eq "" || $size < [lindex $next 1]} { set next [list $candidate $size] }
  }
  if {$next eq ""} { return 0 }
  replace_cell $inst [lindex $next 0]
  return 1
}

# Electrical repair first, then setup by sizing, pin swaps and cloning only. Setup
# repair judges a new buffer on a wire of zero length at its driver: in route_2 it
# stacked 38 of them on one point, 3.6 ns there and 5.3 ns once legalized and routed.
# Buffer removal would stop the incremental router (GRT-0703). Chains that
# repair_design leaves are cut by bypassing their cells.
proc func_repairs {} {
  global eco_slew_margin eco_cap_margin setup_margin eco_setup_iterations hold_margin repair_iterations
  size_extracted_violators
  buffer_macro_inputs
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal \
    -max_iterations $eco_setup_iterations
  cut_rebuffer_chains -bypass
  repair_timing -hold -hold_margin $hold_margin -max_iterations $repair_iterations
}

proc changed_cells {} {
  global cells_before
  set block [ord::get_db_block]
  set count 0
  dict for {name record} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $record 0]} { incr count }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} { incr count }
  }
  return $count
}

start_edits

if {$mode eq "clock"} {
  # CLOCK FANOUT
  # The tree of each wide clock gate ends in one buffer that drives every leaf buffer
  # of the gate (32 or 16). repair_design leaves clock nets alone, so the leaves are
  # split into groups of the cluster size, each behind its own buffer.
  proc split_group {pins size} {
    if {[llength $pins] <= $size} {
      return [list $pins]
    }
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list compare_location $index] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 $half-1] $size] [split_group [lrange $sorted $half end] $size]]
  }

  proc compare_location {index first second} {
    set a [lindex [[$first getInst] getLocation] $index]
    set b [lindex [[$second getInst] getLocation] $index]
    expr {$a < $b ? -1 : $a > $b ? 1 : 0}
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set wide_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] > $clock_cluster_size} {
      lappend wide_buffers [list [$inst getName] [[$inst getMaster] getName] $loads]
    }
  }
  foreach entry $wide_buffers {
    lassign $entry name master loads
    puts "Clock buffer $name drives [llength $loads] leaf buffers"
    foreach group [split_group $loads $clock_cluster_size] {
      set x 0
      set y 0
      set pins {}
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] left bottom
        set x [expr {$x + $left}]
        set y [expr {$y + $bottom}]
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set x [expr {$x / [llength $group] / double($dbu)}]
      set y [expr {$y / [llength $group] / double($dbu)}]
      insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
        -buffer_name clkbuf_split -net_name clknet_split
    }
  }


  # LEAF REACH
  # The tree builder legalizes a leaf buffer whose cluster centre falls on a macro to
  # the nearest row, which can be across the macro row from its registers (450 um in
  # the first routed run, 0.4 pF and 524 ps of clock slew at typical). Such a leaf gets a second
  # buffer beside the register nearest the centre of its registers.
  set reach_limit [expr {$clock_leaf_reach * $dbu}]
  set far_leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$master getName] ne $antenna_diode} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads] || [[$driver getMaster] getName] ni $clock_buffers} continue
    set registers 1
    foreach iterm $loads {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" || [$master getName] eq $balance_gate} {
        set registers 0
      }
    }
    if {!$registers} continue
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] left bottom
      set x [expr {$x + $left}]
      set y [expr {$y + $bottom}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach_limit} continue
    set nearest [lindex $loads 0]
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] left bottom
      lassign [[$nearest getInst] getLocation] best_x best_y
      if {abs($left - $x) + abs($bottom - $y) < abs($best_x - $x) + abs($best_y - $y)} { set nearest $iterm }
    }
    lappend far_leaves [list $driver $loads [[$nearest getInst] getLocation]]
  }
  foreach entry $far_leaves {
    lassign $entry driver loads location
    set pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pins \
      -location [lmap value $location {expr {double($value) / $dbu}}] \
      -buffer_name clkbuf_reach -net_name clknet_reach
  }
  puts "Clock leaves beyond [format %.0f $clock_leaf_reach] um of their registers: [llength $far_leaves]"

  # DETOURED CLOCK NETS
  # The global route took clock_gate_buffer_383_net of route_10, 340 um across its pins,
  # round band U on 2,709 um of Metal4 and Metal5 (0.458 pF), and its 14 registers came
  # 0.3 to 0.6 ns after the rest of the tree. The balance then padded the other branches
  # up to them: 69 delay buffers ahead of the gates, clk insertion 3.08 ns on the own
  # check's extraction and idle power 15.4% of the workload's. The incremental router
  # takes a net again only when its pins move (a net whose wire was removed alone kept
  # its guides), so the driver of a clock net routed over clock_detour_ratio times the
  # half perimeter of its pins, and clock_detour_excess beyond it, moves halfway to the
  # centre of its loads and both of its nets are routed again. Moved so on route_10's
  # database, that net's new guides stayed within 1468 to 1627 by 1087 to 1260 um.
  proc routed_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set last {}
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [$decoder getPoint]
        if {[llength $last]} {
          incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
    }
    return $total
  }

  set detoured {}
  set moved_drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set driver ""
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads [list $x $y] }
    }
    if {$driver eq "" || ![llength $loads] || [[$driver getMaster] getName] ni $clock_buffers} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [routed_length [$net getWire]]
    if {$length <= $clock_detour_ratio * $span + $clock_detour_excess * $dbu} continue
    set centre_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    lassign [$driver getLocation] x y
    $driver setLocation [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}]
    dict unset cells_before [$driver getName]
    lappend moved_drivers $driver
    lappend detoured [format "%s (%.0f um routed over %.0f um)" [$net getName] [expr {$length / double($dbu)}] [expr {$span / double($dbu)}]]
  }
  puts "Clock nets routed round a detour, drivers moved: [llength $detoured] [join $detoured {, }]"
  # The nets of a moved driver lose their wires now, so that the balance times them on
  # their placement estimate rather than on the detour's extraction.
  foreach driver $moved_drivers {
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  if {[llength $moved_drivers]} {
    read_corner_parasitics $routed_parasitics 1.0
  }

  # BALANCE
  # The split buffers and the balance cells time on placement parasitics, the rest of
  # the tree on its extracted wires. remove_buffers on routed nets stops the incremental
  # global router (GRT-0703), so the balance bypasses its delay buffers instead.
  rename remove_buffers remove_buffers_tool
  proc remove_buffers {args} { bypass_buffers $args }
  source flow/clock_balance.tcl
  balance_clock_tree clk $clock_balance_window

  # The stock tree of ring_clk came out with 0.673 ns of skew at the slow corner in
  # route_6 (write_data of the ring core late, the node's byte_index early), so its
  # early branches are padded as well.
  balance_clock_tree ring_clk $clock_balance_window
  rename remove_buffers {}
  rename remove_buffers_tool remove_buffers
} elseif {$mode eq "shift"} {
  # SHIFT REPAIR
  # scan_en is timed against the earliest tree (tck) and reaches scan enables behind
  # the latest gated branches of clk, so most of the hold repair is on its fanout.
  repair_timing -setup -setup_margin $setup_margin -hold -hold_margin $hold_margin \
    -max_iterations $repair_iterations
  cut_rebuffer_chains -bypass
} elseif {$mode eq "func"} {
  func_repairs
}
finish_edits

if {$mode ne "func"} {
  save_stage eco_$mode
  exit
}

# DETAILED ROUTE
# Each round removes every signal wire and routes the whole design again from its
# guides. A route of the changed nets alone, with the other wires kept, was tried: on
# route_10's database after sizing only (3,273 nets) it came out clean in 14 minutes,
# but in a full round (route_12, 5,939 nets and those on macro pins and ports) it took
# as long as a full route, since its iterations are spent on the same shorts at P1's pin
# edge, read no better setup on the extraction (-1.897 ns against route_10's -1.882),
# and rerouted part of the kept trunk net clock_band1_net, which sign-off then read as
# partly without parasitics. Diodes go in before the filler cells take the free sites.
proc route_and_fill {} {
  global signal_layers clock_route_layers report_dir antenna_iterations antenna_diode antenna_margin filler_cells
  global eco_route_end_iteration
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_route_layers
  set markers $report_dir/eco_route_drc.rpt
  set route_args [list -output_drc $markers -verbose 1 -droute_end_iter $eco_route_end_iteration]
  detailed_route {*}$route_args
  for {set round 1} {$round <= $antenna_iterations} {incr round} {
    if {![check_antennas]} break
    repair_port_antennas $antenna_diode -ratio_margin $antenna_margin -allow_congestion
    detailed_route {*}$route_args
  }
  check_antennas -report_file $report_dir/eco_antennas.rpt
  filler_placement $filler_cells
  global_connect
  check_supplies
}

# The stage is saved before each extraction. An extraction in this session would
# rewrite every routed wire, dropping the router's minimum-area patches and leaving
# notches where segments meet (route_2: 19,329 Min_Area markers and an M2.a notch in
# final.odb), so it runs in a child session.
route_and_fill
save_stage eco
read_routed_parasitics eco_func_round_1
report_figures "round 1"

# CHECK ROUNDS
# Each further round repairs against the extraction of the last one, routes again and
# extracts again. It stops once slow-corner setup, slew and capacitance are met, or
# when a repair changes no cell, and then the last saved database stands.
for {set round 2} {$round <= $eco_rounds} {incr round} {
  if {[sta::worst_slack_scene slow max] >= 0 && ![violator_count -max_slew slow]
      && ![violator_count -max_capacitance slow]} break
  start_edits
  func_repairs
  set changed [changed_cells]
  finish_edits
  puts "ECO round $round: $changed cells added, removed or resized"
  if {!$changed} break
  route_and_fill
  save_stage eco
  read_routed_parasitics eco_func_round_$round
  report_figures "round $round"
}

report_figures after
report_design_area
