# Scan chain stitching

set block [ord::get_db_block]

# Connect an instance pin to a net. The TX lane nets are dont-touch, so the
# mark is lifted for the change and put back.
proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 941 "scan_stitch.tcl: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Return the centre of an instance in database units
proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the flop whose data input a flop drives, directly or through one inverter or buffer
proc scan_next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "D"} {
          return $load
        }
        if {[regexp {^(INV|BUF)x} $master] && [$iterm isInputSignal]} {
          set output [[$load findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  utl::error FLW 942 "scan_stitch.tcl: no next stage found behind synchronizer stage [$inst getName]"
}

# Remove a tie cell or buffer whose outputs drive nothing, then whatever drove only it
proc scan_remove_dangling {inst} {
  if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
    return 0
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  set removed 1
  foreach net $inputs {
    incr removed [scan_release_net $net]
  }
  return $removed
}

# Remove a net that nothing reads, with the tie cells and buffers that drive only it
proc scan_release_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
    lappend drivers [$iterm getInst]
  }
  if {![llength $drivers]} {
    odb::dbNet_destroy $net
    return 0
  }
  set removed 0
  foreach driver $drivers {
    incr removed [scan_remove_dangling $driver]
  }
  return $removed
}

# Order the units of one strip from south to north, alternating east and west
# in bands. A band is about sqrt(3 A / n) high, which makes the expected hop
# between neighbours shortest for flops spread evenly over the strip.
proc scan_serpentine {units core_bottom core_height row_height} {
  set xs [lmap unit $units {lindex $unit 1}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $row_height)}]
  set band [expr {sqrt(3.0 * $width * $core_height / max([llength $units], 1))}]
  set band [expr {max(1, round($band / $row_height)) * $row_height}]
  set keyed {}
  foreach unit $units {
    lassign $unit members x y
    set index [expr {int(($y - $core_bottom) / $band)}]
    set along [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $along $unit]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# classify the flops
set exception_reasons {
  {*_reset_sync.*}  "reset synchronizer, cleared at once by its reset input"
  {*.u_read_sync.*}  "RX FIFO read pointer synchronizer, cleared by its group reset while the forwarded clock may be stopped"
  {*.write_binary*}  "RX FIFO write pointer, cleared by its group reset while the forwarded clock may be stopped"
  {*.write_gray*}    "RX FIFO write pointer, cleared by its group reset while the forwarded clock may be stopped"
  {*.write_live*}    "RX FIFO write pointer live bit, cleared by its group reset while the forwarded clock may be stopped"
}
set rising {}
set falling {}
set exceptions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF([HL])x} $master -> edge]} {
    if {$edge eq "H"} {
      lappend rising $inst
    } else {
      lappend falling $inst
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    set reason ""
    foreach {pattern text} $exception_reasons {
      if {[string match $pattern [$inst getName]]} {
        set reason $text
        break
      }
    }
    if {$reason eq ""} {
      utl::error FLW 943 "scan_stitch.tcl: [$inst getName] ($master) has no scan twin and no stated reason to stay out of the chains"
    }
    lappend exceptions [list [$inst getName] $master $reason]
  }
}
puts "scan_stitch.tcl: [llength $rising] rising and [llength $falling] falling scan flops, [llength $exceptions] scan exceptions"

# Take scan enable from its port, or from behind the port buffer that global placement adds once scan_en is timed.
set enable_net [[$block findBTerm scan_en] getNet]
set loads [$enable_net getITerms]
if {[llength $loads] == 1} {
  set enable_buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$enable_buffer getMaster] getName]]} {
    set enable_net [[$enable_buffer findITerm Y] getNet]
  }
}
foreach inst [concat $rising $falling] {
  if {[[$inst findITerm SE] getNet] ne $enable_net} {
    utl::error FLW 944 "scan_stitch.tcl: [$inst getName] shifts on another net than scan_en; run the stitching before repair"
  }
}

# Tie every clock gate's test enable to scan_en, so that gated registers shift.
set gates 0
set ties_removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set old [[$inst findITerm SE] getNet]
  scan_connect $inst SE $enable_net
  incr gates
  if {$old ne "NULL" && $old ne $enable_net} {
    incr ties_removed [scan_release_net $old]
  }
}
puts "scan_stitch.tcl: $gates clock gate test enables on scan_en, $ties_removed tie cells removed"

# chain sizes
set chain_count 8
set total [expr {[llength $rising] + [llength $falling]}]
set lengths {}
set falling_counts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  lappend falling_counts [expr {[llength $falling] / $chain_count + ($chain < [llength $falling] % $chain_count)}]
}

# Falling flops sit along the north edge, so each chain takes its share from west to east.
set falling_sorted [lsort -real -index 1 [lmap inst $falling {list $inst {*}[scan_center $inst]}]]
set falling_parts {}
set start 0
foreach count $falling_counts {
  lappend falling_parts [lmap entry [lrange $falling_sorted $start [expr {$start + $count - 1}]] {lindex $entry 0}]
  incr start $count
}

# Keep each synchronizer stage followed by its own next stage, so that the stage feeds nothing but that flop in
# either mode. Such a group moves as one unit.
set follows [dict create]
foreach inst $rising {
  if {[string match *sync_stage* [$inst getName]]} {
    dict set follows $inst [scan_next_stage $inst]
  }
}
set grouped [dict create]
dict for {stage next} $follows {
  dict set grouped $next 1
}
set units {}
foreach inst $rising {
  if {[dict exists $grouped $inst]} {
    continue
  }
  set members [list $inst]
  set last $inst
  while {[dict exists $follows $last]} {
    set last [dict get $follows $last]
    lappend members $last
  }
  lappend units [list $members {*}[scan_center $inst]]
}

# Cut the rising flops into strips of equal count from west to east.
set units [lsort -real -index 1 $units]
set strips {}
set strip {}
set placed 0
set chain 0
set target [expr {[lindex $lengths 0] - [lindex $falling_counts 0]}]
foreach unit $units {
  lappend strip $unit
  incr placed [llength [lindex $unit 0]]
  if {$placed >= $target && $chain < $chain_count - 1} {
    lappend strips $strip
    set strip {}
    incr chain
    incr target [expr {[lindex $lengths $chain] - [lindex $falling_counts $chain]}]
  }
}
lappend strips $strip

# Order each strip as a loop that starts and ends at the south edge, where the scan ports are. The west half
# of the strip runs north, the chain crosses its falling flops along the north edge, and the east half runs back
# south. A falling flop followed by a rising flop needs no lockup latch, because the rising flop takes its value
# half a cycle after the falling edge.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains {}
foreach strip $strips falling_part $falling_parts {
  set flops [tcl::mathop::+ 0 {*}[lmap unit $strip {llength [lindex $unit 0]}]]
  set west {}
  set east {}
  set counted 0
  foreach unit $strip {
    if {$counted < $flops / 2} {
      lappend west $unit
    } else {
      lappend east $unit
    }
    incr counted [llength [lindex $unit 0]]
  }
  set north_leg {}
  foreach unit [scan_serpentine $west [$core yMin] [$core dy] $row_height] {
    lappend north_leg {*}[lindex $unit 0]
  }
  set south_leg {}
  foreach unit [lreverse [scan_serpentine $east [$core yMin] [$core dy] $row_height]] {
    lappend south_leg {*}[lindex $unit 0]
  }
  lappend chains [list $north_leg $falling_part $south_leg]
}

# Move each chain's ports to the south edge below its ends: scan_in below its first flop and scan_out below its
# last, which both lie in the southern band of the chain's strip. The pins keep their layer, size and track. A pin
# whose place is taken moves east by the south edge's pin step to the next free place, which inside the register
# port group is its own old place.
proc scan_move_pin {bterm x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round(0.432 * $dbu)}]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set die [$block getDieArea]
  set new_x [expr {$old_x + round(($x - $old_x) / double($step)) * $step}]
  set taken {}
  foreach other [$block getBTerms] {
    if {$other eq $bterm} {
      continue
    }
    foreach other_pin [$other getBPins] {
      set other_box [$other_pin getBBox]
      if {[$other_box yMin] == [$die yMin]} {
        lappend taken [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
      }
    }
  }
  for {set tries 0} {$tries < 400} {incr tries} {
    set free [expr {$new_x > [$die xMin] + $step && $new_x < [$die xMax] - $step}]
    foreach other_x $taken {
      if {abs($other_x - $new_x) < $step / 2} {
        set free 0
        break
      }
    }
    if {$free} {
      place_pin -pin_name [$bterm getName] -layer $layer -location [list [expr {$new_x / double($dbu)}] [expr {[$die yMin] / double($dbu)}]] \
        -pin_size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]] -force_to_die_boundary
      return
    }
    set new_x [expr {$new_x + $step}]
    if {$new_x > [$die xMax] - $step} {
      set new_x [expr {[$die xMin] + 2 * $step}]
    }
  }
  utl::error FLW 948 "scan_stitch.tcl: no free place on the south edge for [$bterm getName]"
}

set chain 0
foreach entry $chains {
  lassign $entry north_leg falling_part south_leg
  set order [concat $north_leg $falling_part $south_leg]
  scan_move_pin [$block findBTerm "scan_in\[$chain\]"] [lindex [scan_center [lindex $order 0]] 0]
  scan_move_pin [$block findBTerm "scan_out\[$chain\]"] [lindex [scan_center [lindex $order end]] 0]
  incr chain
}

# stitching cells
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
if {$latch_master eq "NULL" || $buffer_master eq "NULL"} {
  utl::error FLW 945 "scan_stitch.tcl: the kit has no DLLx1_ASAP7_75t_L or BUFx2_ASAP7_75t_L"
}

# Place a new cell centred on a point, for detailed placement to legalize
proc scan_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Return the point inside the core nearest a port's pin, in database units
proc scan_pin_point {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $row_height), [$core xMax] - $row_height)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $row_height), [$core yMax] - $row_height)}]
  return [list $x $y]
}

# Append a flop to a chain behind a net, and return the net of its output
proc scan_append {inst net} {
  scan_connect $inst SI $net
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain_[$inst getName]"]
    scan_connect $inst QN $net
  }
  return $net
}

# stitch every chain
set dbu [$block getDbUnitsPerMicron]
set summary {}
set chain 0
foreach entry $chains {
  lassign $entry north_leg falling_part south_leg
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 946 "scan_stitch.tcl: the design has no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }

  # A buffer beside the pin takes the port, which global placement found without loads and left unbuffered.
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  scan_connect $in_buffer A $net
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  scan_connect $in_buffer Y $net
  scan_place $in_buffer {*}[scan_pin_point $in_port]

  # rising flops northward
  foreach inst $north_leg {
    set net [scan_append $inst $net]
  }

  # The rising flops change at the rising edge, and a falling flop behind them would take the new value in the same
  # cycle. A latch that is open while the clock is low (DLL) holds the old value through the high phase, so the
  # first falling flop takes it at the falling edge. The latch runs on the last rising flop's clock and sits beside
  # it, in the north rows next to the falling flops.
  set latch ""
  if {[llength $falling_part] && [llength $north_leg]} {
    set previous [lindex $north_leg end]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    scan_connect $latch D $net
    scan_connect $latch CLK [[$previous findITerm CLK] getNet]
    set net [odb::dbNet_create $block "scan_lockup_out_$chain"]
    scan_connect $latch Q $net
    scan_place $latch {*}[scan_center $previous]
  }

  # falling flops along the north edge, then rising flops southward
  foreach inst [concat $falling_part $south_leg] {
    set net [scan_append $inst $net]
  }

  set order [concat $north_leg $falling_part $south_leg]
  set wire 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lassign [scan_center $from] x0 y0
    lassign [scan_center $to] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set first [lindex $order 0]
  set last [lindex $order end]
  if {[string match *sync_stage* [$last getName]]} {
    utl::error FLW 947 "scan_stitch.tcl: chain $chain would end on synchronizer stage [$last getName]"
  }

  # replace the constant driver of the port by a buffer beside the pin
  set port_net [$out_port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      scan_remove_dangling $old
    }
  }
  set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  scan_connect $port_buffer A $net
  scan_connect $port_buffer Y $port_net
  scan_place $port_buffer {*}[scan_pin_point $out_port]

  set rise [expr {[llength $north_leg] + [llength $south_leg]}]
  set length [llength $order]
  lappend summary [list $chain $length $rise [llength $falling_part] [expr {$latch ne ""}] \
    [$first getName] [$last getName] [expr {$wire / double($dbu)}]]
  lassign [scan_center $first] first_x first_y
  lassign [scan_center $last] last_x last_y
  puts [format "scan_stitch.tcl: chain %d, %d flops (%d rising, %d falling), %.0f um between flops, from (%.1f, %.1f) to (%.1f, %.1f)" \
    $chain $length $rise [llength $falling_part] [expr {$wire / double($dbu)}] \
    [expr {$first_x / double($dbu)}] [expr {$first_y / double($dbu)}] \
    [expr {$last_x / double($dbu)}] [expr {$last_y / double($dbu)}]]
  incr chain
}

# chain report
set report_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
set report [open $report_dir/scan_chains.rpt w]
puts $report "# scan chains, written by flow/scan_stitch.tcl"
puts $report "# Every flop has only QN, so a chain inverts once a flop. Lockup latches and buffers do not invert."
puts $report [format "%-6s %-7s %-7s %-8s %-7s %-9s %s" chain length rising falling lockup wire_um "first last"]
foreach row $summary {
  lassign $row index length rise fall lockup first last wire
  puts $report [format "%-6d %-7d %-7d %-8d %-7d %-9.0f %s %s" $index $length $rise $fall $lockup $wire $first $last]
}
set lengths [lmap row $summary {lindex $row 1}]
puts $report ""
puts $report "scan flops [tcl::mathop::+ {*}$lengths], longest chain [tcl::mathfunc::max {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths]"
puts $report ""
puts $report "# scan exceptions: flops with an asynchronous clear, for which the kit has no scan flop"
puts $report "exceptions [llength $exceptions]"
foreach entry [lsort -index 0 $exceptions] {
  lassign $entry name master reason
  puts $report "exception $name $master: $reason"
}
close $report

# full order, one line a chain element, for diagnosis and pattern tools
set listing [open $report_dir/scan_chains.order w]
set chain 0
foreach entry $chains {
  lassign $entry north_leg falling_part south_leg
  set position 0
  foreach inst $north_leg {
    puts $listing "$chain [incr position] [$inst getName]"
  }
  if {[llength $falling_part] && [llength $north_leg]} {
    puts $listing "$chain latch scan_lockup_$chain"
  }
  foreach inst [concat $falling_part $south_leg] {
    puts $listing "$chain [incr position] [$inst getName]"
  }
  incr chain
}
close $listing
puts "scan_stitch.tcl: [llength $summary] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
 report in $report_dir/scan_chains.rpt"
