# Timing ECO on the routed database: repair in one mode at one corner

# ECO_MODE is func or shift, CORNERS names the one corner loaded, ECO_INPUT and ECO_OUTPUT name the databases
# in the results folder, and ECO_SPEF names the parasitics of the route stage's database. Each session repairs
# one mode at one corner, as sign-off times them, because with both corners loaded a divided clock takes the
# slow corner's latency up to its divider at the fast corner too, and hold repair then mends misses that
# sign-off does not see. The session takes the wires off the nets of the cells that it changes, and writes its
# database unrouted there; flow/eco_route.tcl routes the nets of every session at once.
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) are the ECO's own margins: its parasitics are those of the routed
# wires, so it needs less than the flow's stages before routing.
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ECO_MODE)
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 973 "eco.tcl: one corner a session, not '$::env(CORNERS)'"
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set ::clock_tree_built 1
if {$mode eq "func"} {
  # The committed constraints, read with the tree built, count the port budgets from the routed tree's
  # mean arrival, as sign-off does; scan_en stays free as in every repair of the flow.
  set ::rvc_scan_en_free 1
  set sdc 5_eco_func.sdc
  file copy -force $::env(RVC_SDC) $::env(RESULTS_DIR)/$sdc
} elseif {$mode eq "shift"} {
  # scan_en stays free, so that the registers behind clock gates are timed (constraints/rvc_shift.sdc)
  set ::rvc_scan_en_free 1
  set sdc 5_eco_shift.sdc
  file copy -force $::env(RVC_SHIFT_SDC) $::env(RESULTS_DIR)/$sdc
} else {
  utl::error FLW 970 "eco.tcl: ECO_MODE must be func or shift, not '$mode'"
}

# time on the input's parasitics, read before the constraints
# The port budgets count from a register pin at the mean clock arrival of the port registers, which the
# constraints pick when they are read (at_mean_arrival). Read before the parasitics, they picked that pin on
# a tree without wires: in run 19, u_tx.inst_buffer[198] where sign-off took u_rx.u_ret.evict_read_done_line[0],
# and probe_addr[9] met hold here by 3.4 ps and missed it by 5.0 ps at sign-off. The design is loaded with
# empty constraints, the parasitics go in, and the mode's constraints follow, so that the pin is picked on
# the routed wires at this corner, as sign-off picks it. The parasitics are extracted in a session of their
# own (flow/eco_extract.tcl), because extract_parasitics rewrites every routed wire, and the router read the
# rewritten wires of run 5 as shorts on every layer.
set empty [open $::env(RESULTS_DIR)/5_eco_empty.sdc w]
close $empty
load_design $::env(ECO_INPUT) 5_eco_empty.sdc
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
read_sdc $::env(RESULTS_DIR)/$sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# the mode's constraints
# Each mode's committed constraints are the only ones loaded: a shift session that read the shift
# constraints over the route stage's left the functional clocks and their asynchronous groups in place. In
# func, the TX lanes stay out of repair, as in post_cts.tcl: their window is the lane design's
# (doc/tx_lanes.rst), and repair_timing can stop where a clock is the data. In shift, only what captures in
# shift is repaired for hold (flow/shift_pins.tcl), because buffers on the functional inputs of scan flops
# would cost functional setup that the session can't see.
if {$mode eq "func"} {
  set_false_path -to [get_ports {tx0_* tx1_*}]
} else {
  source [file join [file dirname [info script]] shift_pins.tcl]
  lassign [rvc_shift_pins] kept other_pins
  set_false_path -hold -to $other_pins
  set_false_path -hold -to [all_outputs]
}

set tag "$mode at $::env(CORNERS)"
puts "eco.tcl: $tag, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end
foreach {kind limit} [list min 0 min $hold_margin max 0 max $setup_margin] {
  set count 0
  foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -slack_max $limit] {
    incr count
  }
  puts "eco.tcl: $tag, [expr {$kind eq "min" ? "hold" : "setup"}] endpoints under $limit ps: $count"
}

# record the cells before repair, and hold them where they are
# Run 5's first ECO let legalization move 4,842 cells under the routed wires of other nets, and the router
# then met 1.6 million violations. Only new and resized cells may move now.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

# repair slew and load, setup, then hold, on the routed nets
# The routing layers and the flow's layer adjustments are set again, as the global routing stage had them.
set ::rvc_eco 1
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
repair_design -verbose

# mend the nets whose loads come near the slew limit at this corner
# repair_design judges these routed nets by their driver pin alone, but on a long or heavily loaded net most
# of the slew at the loads comes from the wire. Every net is read at its loads, at FF as at SS, because both
# libraries set 320 ps and FF reads higher on such nets: its pin capacitance is about a fifth larger and the
# wire is the same. A load over 95% of the limit gives the driver the next larger drive of the same cell,
# suffix and Vt. Where no larger drive exists, or the loads still read over 95% after sizing, the driver
# keeps its cell and the farther half of the loads moves to a new BUFx12f, placed at the mean position of
# the driver and those loads. A larger driver barely helps there, because the wire sets the slew.
proc rvc_worst_load_slew {loads} {
  set worst 0.0
  foreach iterm $loads {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL"} {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

# family and drive of a cell name (BUFx12f, NAND2xp5, NAND2x1p5)
proc rvc_cell_drive {name} {
  if {![regexp {^([^x]+)x([0-9]*)(?:p([0-9]+))?([a-z]*)(_ASAP7_75t_[A-Z]+)$} $name -> base whole fraction suffix flavour]} {
    return {}
  }
  return [list [list $base $suffix $flavour] [scan "0$whole.${fraction}0" %f]]
}

set slew_limit 320.0
set slew_near [expr {0.95 * $slew_limit}]
set sized 0
set split 0
set left {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || ![[$driver getMaster] isCore] || [$driver isDoNotTouch] || [[$driver getMaster] isSequential]} {
    continue
  }
  set worst [rvc_worst_load_slew $loads]
  if {$worst <= $slew_near} {
    continue
  }
  set master [[$driver getMaster] getName]
  set parsed [rvc_cell_drive $master]
  if {$parsed eq ""} {
    lappend left "$master [$driver getName]"
    continue
  }
  lassign $parsed family drive

  # size up within the family
  set best ""
  set best_drive 0.0
  foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set other [rvc_cell_drive $name]
      if {$other eq "" || [lindex $other 0] ne $family || [lindex $other 1] <= $drive || [get_lib_cells -quiet $name] eq ""} {
        continue
      }
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable && ($best eq "" || [lindex $other 1] < $best_drive)} {
        set best $candidate
        set best_drive [lindex $other 1]
      }
    }
  }
  set sized_note ""
  if {$best ne ""} {
    set original [$driver getMaster]
    $driver swapMaster $best
    set sized_worst [rvc_worst_load_slew $loads]
    if {$sized_worst <= $slew_near} {
      puts [format "eco.tcl: %s (%s) drives %s, %.1f ps at its loads, now %s" \
        [$driver getName] $master [$net getName] $worst [$best getName]]
      incr sized
      continue
    }
    set sized_note [format " (%.1f ps as %s)" $sized_worst [$best getName]]
    $driver swapMaster $original
  }

  # move the farther half of the loads to a new buffer
  set buffer_cell BUFx12f[lindex $family 2]
  if {[get_lib_cells -quiet $buffer_cell] eq ""} {
    lappend left "$master [$driver getName]"
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set by_distance {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
  }
  set far [lrange [lsort -integer -decreasing -index 0 $by_distance] 0 [expr {([llength $loads] + 1) / 2 - 1}]]
  set x_sum $driver_x
  set y_sum $driver_y
  set pins {}
  foreach entry $far {
    lassign $entry distance iterm x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL"} {
      lappend pins $pin
    }
  }
  set count [expr {[llength $far] + 1}]
  set location [list [$block dbuToMicrons [expr {$x_sum / $count}]] [$block dbuToMicrons [expr {$y_sum / $count}]]]
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location -buffer_name load_split]
  puts [format "eco.tcl: %s (%s) drives %s, %.1f ps at its loads%s, %d of %d loads now on %s (%s) at %.2f %.2f" \
    [$driver getName] $master [$net getName] $worst $sized_note [llength $far] [llength $loads] \
    [get_full_name $buffer] $buffer_cell {*}$location]
  incr split
}
puts "eco.tcl: $tag, $sized drivers sized up and $split nets split for load slew, [llength $left] left: $left"
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  }
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}

# legalize with two free sites beside each new cell
# Run 11's ECO route ended its 24 iterations with 15 violations, 12 of them around five hold buffers that
# legalization had put between routed neighbours with no free site, where the router could not reach their
# pins past the kept wires.
foreach inst $added {
  dpl::set_padding_inst $inst 2 2
}
detailed_placement
check_placement -verbose
global_connect

# take the wires off every net of a new, resized or moved cell
# global_route -end_incremental gives those nets new guides. The guides of the other nets stay for the next
# session's incremental global route, and flow/eco_route.tcl clears them before routing.
global_route -end_incremental -allow_congestion
set touched 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}

# take the wires off the small signal nets of the cells beside each new cell
# Those nets keep the route stage's guides, so that the router can move them too around the new cell's pins.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [$block micronsToDbu 0.25]
set buckets [dict create]
set bucket_size [$block micronsToDbu 5.0]
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]
  dict lappend buckets $key $inst
}
set neighbours 0
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach_x}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y0 [expr {[$box yMin] - $row_height}]
  set y1 [expr {[$box yMax] + $row_height}]
  for {set bx [expr {$x0 / $bucket_size - 1}]} {$bx <= $x1 / $bucket_size} {incr bx} {
    for {set by [expr {$y0 / $bucket_size - 1}]} {$by <= $y1 / $bucket_size} {incr by} {
      if {![dict exists $buckets $bx,$by]} {
        continue
      }
      foreach other [dict get $buckets $bx,$by] {
        set near [$other getBBox]
        if {[$near xMax] <= $x0 || [$near xMin] >= $x1 || [$near yMax] <= $y0 || [$near yMin] >= $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
              || [llength [$net getITerms]] + [llength [$net getBTerms]] > 8 || ![llength [$net getGuides]]} {
            continue
          }
          odb::dbWire_destroy [$net getWire]
          incr neighbours
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco.tcl: $tag, $changed cells new, resized or moved, wires taken off $touched nets and $neighbours nets beside [llength $added] new cells"
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
