# Link lane cells beside their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows from the north edge down
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lmap entry [lsort -integer -decreasing -index 0 $rows] {lindex $entry 1}]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]

# Return the instances that drive a net
proc drivers_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# Return the single driver of an instance input pin
proc driver_of_pin {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set found [drivers_of $net]
  if {[llength $found] != 1} {
    return NULL
  }
  return [lindex $found 0]
}

# Return the signal input pins of an instance
proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Claim a free legal spot in a row as close to x as possible, and fix the instance there
proc place_in_row {block row inst x occupied_name} {
  upvar 1 $occupied_name occupied
  set site_width [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  lassign [$row getOrigin] row_x row_y
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  set key [$row getName]
  if {![dict exists $occupied $key]} {
    dict set occupied $key {}
  }
  set wanted [expr {$row_x + round(($x - $width / 2.0 - $row_x) / double($site_width)) * $site_width}]
  for {set step 0} {$step < 200} {incr step} {
    foreach sign {1 -1} {
      set left [expr {$wanted + $sign * $step * $site_width}]
      set right [expr {$left + $width}]
      if {$left < $row_x || $right > $row_end} {
        continue
      }
      set free 1
      foreach span [dict get $occupied $key] {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        dict lappend occupied $key [list $left $right]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  utl::error FLW 931 "lanes.tcl: no room for [$inst getName] near x = [expr {$x / 1000.0}] in row [$row getName]"
}

# mark what is already placed in the rows near the north edge
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  foreach row [lrange $rows 0 7] {
    set row_y [lindex [$row getOrigin] 1]
    if {[$box yMin] < $row_y + $row_height && [$box yMax] > $row_y} {
      dict lappend occupied [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

# Return the x of a port's pin
proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# TX lanes: lane gate, then the rising and falling flops below
set tx_cells 0
set lane 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match {tx[01]_*} $port] && ![string match {tx_fclk*} $port]} {
    continue
  }
  set net [$bterm getNet]

  # The lane's own pin buffer (u_pin) drives the port, and its lane gate drives the buffer. Remove any
  # other buffer that synthesis put on the way, between the pin buffer and the pin or the gate.
  set pin_buffer ""
  set xor [lindex [drivers_of $net] 0]
  while {$xor ne "NULL" && $xor ne "" && [llength [input_pins $xor]] == 1} {
    set inner [driver_of_pin $xor [lindex [input_pins $xor] 0]]
    if {$pin_buffer eq "" && [string match {*.u_pin} [$xor getName]]} {
      set pin_buffer $xor
      set net [[$xor findITerm [lindex [input_pins $xor] 0]] getNet]
      set xor $inner
      continue
    }
    set stray_in [[$xor findITerm [lindex [input_pins $xor] 0]] getNet]
    odb::dbInst_destroy $xor
    foreach iterm [$inner getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    if {[llength [$stray_in getITerms]] == 0} {
      odb::dbNet_destroy $stray_in
    }
    puts "lanes.tcl: removed the synthesis buffer before $port"
    set xor $inner
  }
  if {$pin_buffer eq ""} {
    utl::error FLW 936 "lanes.tcl: $port is not driven by its lane's pin buffer"
  }
  if {$xor eq "NULL" || $xor eq "" || [llength [input_pins $xor]] != 2} {
    utl::error FLW 932 "lanes.tcl: $port is not driven by a two-input lane gate"
  }
  set flops {}
  foreach pin [input_pins $xor] {
    set flop [driver_of_pin $xor $pin]
    if {$flop eq "NULL" || ![[$flop getMaster] isSequential]} {
      utl::error FLW 933 "lanes.tcl: the lane gate of $port is not fed by two flops"
    }
    lappend flops $flop
  }
  set rise_flop ""
  set fall_flop ""
  foreach flop $flops {
    switch -regexp -- [[$flop getMaster] getName] {
      {^(SDFH|DFFH)} { set rise_flop $flop }
      {^(SDFL|DFFL)} { set fall_flop $flop }
    }
  }
  if {$rise_flop eq "" || $fall_flop eq ""} {
    utl::error FLW 934 "lanes.tcl: the lane of $port needs one rising and one falling flop"
  }
  set x [pin_x $bterm]
  set tier [expr {$lane % 2}]
  place_in_row $block [lindex $rows 0] $pin_buffer $x occupied
  place_in_row $block [lindex $rows 1] $xor $x occupied
  place_in_row $block [lindex $rows [expr {2 + $tier}]] $rise_flop $x occupied
  place_in_row $block [lindex $rows [expr {4 + $tier}]] $fall_flop $x occupied

  # Keep the resizer and the buffer removal off the gate, the pin buffer and the nets between the flops and
  # the pin, which the lane budget sizes.
  foreach cell [list $xor $pin_buffer] {
    $cell setDoNotTouch 1
    foreach iterm [$cell getITerms] {
      set gate_net [$iterm getNet]
      if {$gate_net ne "NULL" && [$gate_net getSigType] eq "SIGNAL"} {
        $gate_net setDoNotTouch 1
      }
    }
  }
  incr tx_cells 4
  incr lane
}

# RX lanes: the rising and falling capture flops
set rx_cells 0
set lane 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match {rx[01]_*} $port]} {
    continue
  }
  set x [pin_x $bterm]
  set tier [expr {$lane % 2}]
  set captured 0
  foreach iterm [[$bterm getNet] getITerms] {
    set flop [$iterm getInst]
    if {![[$flop getMaster] isSequential] || [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set offset [expr {[regexp {^(SDFL|DFFL)} [[$flop getMaster] getName]] ? 2 : 0}]
    place_in_row $block [lindex $rows [expr {$offset + $tier}]] $flop $x occupied
    incr captured
    incr rx_cells
  }
  if {$captured != 2} {
    utl::error FLW 935 "lanes.tcl: $port feeds $captured capture flops, not 2"
  }
  incr lane
}

puts "lanes.tcl: fixed $tx_cells TX lane cells and $rx_cells RX capture flops beside their pins"
