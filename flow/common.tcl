# SESSION
proc open_stage {previous} {
  global build_dir corners corner_libs thread_count
  set_thread_count $thread_count
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $build_dir/$previous.odb
  set_wire_parasitics
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

proc set_wire_parasitics {} {
  global layer_rc via_rc wire_rc_signal wire_rc_clock signal_layers clock_layers layer_adjustments
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {via resistance} $via_rc {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
  set_wire_rc -clock -resistance [lindex $wire_rc_clock 0] -capacitance [lindex $wire_rc_clock 1]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# REPAIR
# Timing repair strings single-fanout buffers at one spot: in route_2 the ECO put 38
# rebuffer cells in front of a fit column's product, 0.1 ns each at the estimate and
# 5 ns in all on extracted wires. A buffer whose only load is another buffer within
# reach of it isolates no load and repeats no wire, so that link is cut and the buffer
# that stays takes the strongest master of the ones it replaces. Hold buffers, clock
# cells and links longer than the reach, which repeat a long wire, stay. The chains
# are cut before legalization, while the new cells still stand where repair put them.
# remove_buffers with no names would strip every buffer of the design, clock gates'
# drivers included, and on routed nets it stops the incremental router (GRT-0703),
# so the ECO passes -bypass.
proc cut_rebuffer_chains {args} {
  global antenna_diode
  sta::parse_key_args cut_rebuffer_chains args keys {-reach} flags {-bypass}
  set reach [expr {[info exists keys(-reach)] ? $keys(-reach) : 10.0}]
  set block [ord::get_db_block]
  set limit [expr {$reach * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set chain_next [dict create]
  set chain_tails [dict create]
  foreach inst [$block getInsts] {
    if {![chain_buffer $inst]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [chain_buffer [lindex $loads 0]]} {
      dict set chain_next [$inst getName] [[lindex $loads 0] getName]
      dict set chain_tails [[lindex $loads 0] getName] 1
    }
  }

  # Walk each chain from its head. A link within reach of the last kept buffer goes.
  # The kept buffers are resized after the removal, which needs the parasitics of
  # the resizer unchanged (EST-0104).
  set removed {}
  set resizes {}
  set chains 0
  dict for {head load} $chain_next {
    if {[dict exists $chain_tails $head]} continue
    set kept [$block findInst $head]
    set strongest [[$kept getMaster] getName]
    set name $head
    set cut 0
    while {[dict exists $chain_next $name]} {
      set name [dict get $chain_next $name]
      set inst [$block findInst $name]
      lassign [$kept getLocation] kept_x kept_y
      lassign [$inst getLocation] x y
      if {abs($x - $kept_x) + abs($y - $kept_y) > $limit} {
        lappend resizes $kept $strongest
        set kept $inst
        set strongest [[$inst getMaster] getName]
        continue
      }
      lappend removed $name
      incr cut
      if {[buffer_drive [[$inst getMaster] getName]] > [buffer_drive $strongest]} {
        set strongest [[$inst getMaster] getName]
      }
    }
    lappend resizes $kept $strongest
    if {$cut} { incr chains }
  }
  if {[llength $removed]} {
    if {[info exists flags(-bypass)]} {
      bypass_buffers $removed
    } else {
      remove_buffers {*}$removed
    }
  }
  set resized 0
  foreach {inst master} $resizes {
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [get_cells [$inst getName]] $master
      incr resized
    }
  }
  puts "Buffer chains cut: $chains, cells removed: [llength $removed], kept cells resized: $resized"
}

# Port buffers sit on dont_touch port nets, which odb refuses to reconnect.
proc chain_buffer {inst} {
  global balance_delay_names
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} { return 0 }
  }
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
    && ![string match hold* $name] && ![string match clk* $name] && ![regexp $balance_delay_names $name]}]
}

proc buffer_drive {master} {
  regexp {_([0-9]+)$} $master -> drive
  return $drive
}

# A buffer is taken out by moving its loads to its input net. The input net loses its
# detailed wires, so that the router connects the moved loads.
proc bypass_buffers {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
    odb::dbNet_destroy $output
  }
}

# Port nets are dont_touch to keep their buffers, and odb refuses to connect a diode
# to a dont_touch net, so the flag is lifted while the diodes go in.
proc repair_port_antennas {args} {
  set released {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend released $net
    }
  }
  set status [catch {repair_antennas {*}$args} result]
  foreach net $released {
    $net setDoNotTouch 1
  }
  if {$status} { error $result }
  return $result
}

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# CONSTRAINTS
# The SDC is read with traces on its object queries and exceptions, so that a name or
# an exception that matches nothing stops the flow instead of passing as a warning.
proc read_constraints {mode} {
  global constraint_record
  set constraint_record [dict create inputs {} outputs {} bounded {} cases {} exceptions {}]
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers}
  set recorders {set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_case_analysis}
  foreach command $queries {
    trace add execution $command leave check_query
  }
  foreach command $recorders {
    trace add execution $command enter record_constraint
  }
  set code [catch {read_sdc constraints/$mode.sdc} message]
  foreach command $queries {
    trace remove execution $command leave check_query
  }
  foreach command $recorders {
    trace remove execution $command enter record_constraint
  }
  if {$code} {
    fail "constraints/$mode.sdc: $message"
  }
}

# Each pattern of a query must match on its own, so that a list with one good name
# does not hide a misspelt one.
proc check_query {call code result operation} {
  if {$code != 0 || "-quiet" in $call} return
  set command [lindex $call 0]
  if {![llength $result]} {
    error "[lrange $call 0 end] matches nothing"
  }
  if {$command eq "all_registers" || "-of_objects" in $call} return
  set flags [lsearch -all -inline -regexp [lrange $call 1 end-1] {^-(regexp|nocase|hierarchical|hsc)$}]
  foreach pattern [lindex $call end] {
    if {![llength [$command -quiet {*}$flags $pattern]]} {
      error "$command $pattern matches nothing"
    }
  }
}

proc record_constraint {call operation} {
  global constraint_record
  set command [lindex $call 0]
  set arguments [lrange $call 1 end]
  switch $command {
    set_input_delay { dict lappend constraint_record inputs {*}[port_names [lindex $arguments end]] }
    set_output_delay { dict lappend constraint_record outputs {*}[port_names [lindex $arguments end]] }
    set_case_analysis { dict lappend constraint_record cases {*}[port_names [lindex $arguments end]] }
    default {
      set index [lsearch -exact $arguments -from]
      if {$command eq "set_max_delay" && $index >= 0} {
        dict lappend constraint_record bounded {*}[port_names [lindex $arguments $index+1]]
      }
      dict lappend constraint_record exceptions [list $command $arguments]
    }
  }
}

proc port_names {objects} {
  set names {}
  foreach object $objects {
    if {[catch {sta::object_type $object} type] || $type ne "Port"} continue
    lappend names [get_full_name $object]
  }
  return $names
}

# Every endpoint is constrained, every input and output has a budget (or a bound or a
# case value), and every exception covers at least one path.
proc check_constraints {mode} {
  global constraint_record
  set problems {}
  foreach flag {-no_clock -multiple_clock -loops -generated_clocks} {
    if {![check_setup -verbose $flag]} {
      lappend problems "check_setup $flag"
    }
  }

  # Scan data and scan enable pins stay open from scan replacement until the chains
  # are stitched, so they alone are not counted as unconstrained. check_setup also
  # lists an endpoint that only an unclocked input reaches, even where set_max_delay
  # bounds it; such an endpoint counts when no bounded path reaches it.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set listing [sta::redirect_string_end]
  set open_scan_pins 0
  foreach line [lrange [split $listing "\n"] 1 end] {
    set pin [string trim $line]
    if {$pin eq ""} continue
    set object [sta::find_pin $pin]
    if {$object ne "NULL" && [$object net] eq "NULL" && [get_name [$object port]] in {SCD SCE}} {
      incr open_scan_pins
      continue
    }
    if {$object ne "NULL" && [llength [find_timing_paths -to $object -path_delay max]]} {
      puts "Endpoint $pin is bounded only by a path delay from an unclocked input"
      continue
    }
    lappend problems "unconstrained endpoint $pin"
  }
  if {$open_scan_pins} {
    puts "Unstitched scan pins left out of the endpoint check: $open_scan_pins"
  }

  # After the unconstrained endpoint listing, a search from a clock through a port
  # found no path until the arrivals were computed again.
  sta::arrivals_invalid
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set covered [concat [dict get $constraint_record inputs] [dict get $constraint_record bounded] \
    [dict get $constraint_record cases] $clock_ports]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $covered} { lappend problems "input $name has no input delay" }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {$name ni [dict get $constraint_record outputs]} { lappend problems "output $name has no output delay" }
  }
  foreach exception [dict get $constraint_record exceptions] {
    lassign $exception command arguments
    set filter {}
    foreach {key value} [path_keys $arguments] {
      lappend filter $key $value
    }
    # A setup-only exception leaves its hold paths, which show that it matches. A false
    # path of both checks leaves none, so it is lifted for the search and set again.
    set kind [expr {"-setup" in $arguments ? "min" : "max"}]
    set lifted [expr {$command eq "set_false_path" && "-setup" ni $arguments && "-hold" ni $arguments}]
    if {$lifted} {
      unset_path_exceptions {*}$filter
    }
    if {[catch {find_timing_paths {*}$filter -path_delay $kind -group_path_count 1} paths] || ![llength $paths]} {
      lappend problems "$command [path_text $arguments] covers no path"
    }
    if {$lifted} {
      set_false_path {*}$arguments
    }
  }
  if {[llength $problems]} {
    fail "$mode constraints:\n  [join $problems "\n  "]"
  }
  puts "Constraints of $mode: every endpoint, port and exception checked"
}

proc path_keys {arguments} {
  set keys {}
  foreach key {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through} {
    set index [lsearch -exact $arguments $key]
    if {$index >= 0} { lappend keys $key [lindex $arguments $index+1] }
  }
  return $keys
}

proc path_text {arguments} {
  set words {}
  foreach {key objects} [path_keys $arguments] {
    set names {}
    foreach object $objects { lappend names [get_full_name $object] }
    lappend words $key [list $names]
  }
  return [join $words]
}

# SUPPLIES
# Every supply pin of every instance must sit on a supply net of its own kind.
proc check_supplies {} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $problems]} {
    fail "[llength $problems] supply pins unconnected, first: [lrange $problems 0 9]"
  }
}

# MACROS
# Each macro is placed and fixed inside the core, on the placement grid, with no
# overlap of another macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {($x - [$core xMin]) % $site_width || $x % $grid || $y % $grid} {
      lappend problems "$name is off the placement grid"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
      set box2 [$other getBBox]
      if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
          [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $problems]} {
    fail "illegal macro placement:\n  [join $problems "\n  "]"
  }
  puts "Macros: [llength $macros] placed legally"
}
