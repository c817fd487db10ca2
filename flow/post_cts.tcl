# Clock tree finishing and timing repair

set block [ord::get_db_block]
set db [ord::get_db]

# hang the SRAM clock pins on their gates again
foreach entry $::rvc_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm connect [$block findNet $net_name]
}
puts "post_cts.tcl: hung [llength $::rvc_macro_clocks] SRAM clock pins on their gates"

# Return the instance that drives a net
proc rvc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Return the lane gate that drives a TX port through the lane's pin buffer
proc rvc_lane_gate {bterm} {
  set gate [rvc_driver [$bterm getNet]]
  if {$gate ne "NULL" && [$gate findITerm B] eq "NULL" && [$gate findITerm A] ne "NULL"} {
    set gate [rvc_driver [[$gate findITerm A] getNet]]
  }
  if {$gate eq "NULL" || [$gate findITerm B] eq "NULL"} {
    utl::error FLW 951 "post_cts.tcl: [$bterm getName] has no lane gate"
  }
  return $gate
}

# Return the rising and falling flops of a TX lane, behind its lane gate
proc rvc_lane_flops {bterm} {
  set gate [rvc_lane_gate $bterm]
  set flops {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set flop [rvc_driver [$iterm getNet]]
      if {$flop eq "NULL" || ![[$flop getMaster] isSequential]} {
        utl::error FLW 952 "post_cts.tcl: the lane gate of [$bterm getName] is not fed by a flop"
      }
      lappend flops $flop
    }
  }
  if {[llength $flops] != 2} {
    utl::error FLW 953 "post_cts.tcl: the lane gate of [$bterm getName] has [llength $flops] flops, not 2"
  }
  return $flops
}

# put each TX group on two mirrored leaves from one driver
# Every data and control lane must leave within 35 ps of its forwarded clock, which is a lane of the same
# cells. The lanes of a group share the whole tree down to one group driver and differ only below it. On one
# leaf buffer for the whole group (run 6), the end lanes, 18 um from the clock lane in the middle, came 17 ps
# later than the middle lanes at SS once routed, which put 20 lanes over the budget. The group driver now feeds
# two leaf buffers at equal distance, one at the middle of each half, so that the clock lane at the inner end
# of the west half and the end lanes at the outer ends lie at the same distance from their leaf buffer, and
# no lane is more than a quarter of the group's width from its own. The group driver hangs one level higher
# than the old leaf buffer, on the net that fed its parent, so that the group keeps its depth in the tree.
proc rvc_place_cell {block inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {[[$iterm getMTerm] getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
}
proc rvc_centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ::rvc_lane_flop_names {}
foreach group {0 1} {
  set clock_flops [rvc_lane_flops [$block findBTerm tx_fclk$group]]
  set flops $clock_flops
  foreach bterm [$block getBTerms] {
    if {[string match "tx${group}_*" [$bterm getName]]} {
      lappend flops {*}[rvc_lane_flops $bterm]
    }
  }

  foreach flop $flops {
    lappend ::rvc_lane_flop_names [$flop getName]
  }
  set old_leaf [[[lindex $clock_flops 0] findITerm CLK] getNet]
  set old_buffer [rvc_driver $old_leaf]
  if {$old_buffer eq "NULL"} {
    utl::error FLW 954 "post_cts.tcl: the clock lane of group $group has no leaf buffer"
  }
  set parent [[$old_buffer findITerm A] getNet]
  set old_parent $parent
  set parent_driver [rvc_driver $parent]
  if {$parent_driver ne "NULL" && [$parent_driver findITerm A] ne "NULL"} {
    set parent [[$parent_driver findITerm A] getNet]
  }

  # split the flops at the clock lane: the clock lane and everything west of it, and the rest
  set split 0
  foreach flop $clock_flops {
    set split [expr {max($split, [rvc_centre_x $flop])}]
  }
  set halves [dict create w {} e {}]
  set y_low [[$block getDieArea] yMax]
  foreach flop $flops {
    dict lappend halves [expr {[rvc_centre_x $flop] <= $split ? "w" : "e"}] $flop
    set y_low [expr {min($y_low, [[$flop getBBox] yMin])}]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set master [$old_buffer getMaster]

  # one leaf buffer at the middle of each half, two rows below the lowest lane flop
  set leaf_x {}
  foreach side {w e} {
    set members [dict get $halves $side]
    if {![llength $members]} {
      utl::error FLW 955 "post_cts.tcl: group $group has no lane flop on side $side"
    }
    set x_sum 0
    foreach flop $members {
      incr x_sum [rvc_centre_x $flop]
    }
    set x [expr {$x_sum / [llength $members]}]
    lappend leaf_x $x
    set buffer [odb::dbInst_create $block $master "tx${group}_leaf_buffer_$side"]
    rvc_place_cell $block $buffer $x [expr {$y_low - 2 * $row_height}]
    set leaf [odb::dbNet_create $block "tx${group}_leaf_$side"]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    dict set leaf_buffers $side $buffer
    dict set leaf_nets $side $leaf
  }

  # the group driver halfway between the two leaf buffers, two rows lower
  set driver [odb::dbInst_create $block $master "tx${group}_leaf_driver"]
  rvc_place_cell $block $driver [expr {([lindex $leaf_x 0] + [lindex $leaf_x 1]) / 2}] \
    [expr {$y_low - 4 * $row_height}]
  set trunk [odb::dbNet_create $block "tx${group}_leaf"]
  $trunk setSigType CLOCK
  [$driver findITerm A] connect $parent
  [$driver findITerm Y] connect $trunk
  foreach side {w e} {
    [[dict get $leaf_buffers $side] findITerm A] connect $trunk
  }

  # move the lane flops onto the new leaves
  set emptied {}
  foreach side {w e} {
    foreach flop [dict get $halves $side] {
      set iterm [$flop findITerm CLK]
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect [dict get $leaf_nets $side]
      if {[lsearch -exact $emptied $net] < 0} {
        lappend emptied $net
      }
    }
  }

  # remove the leaf buffers that now drive nothing
  set removed 0
  foreach net $emptied {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [rvc_driver $net]
    if {$loads == 0 && $driver ne "NULL" && [[$driver getMaster] getType] eq "CORE"} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
  # and the old leaf buffer's parent, if it drove only leaves that went
  set loads 0
  foreach iterm [$old_parent getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$old_parent ne $parent && $loads == 0} {
    odb::dbInst_destroy [rvc_driver $old_parent]
    odb::dbNet_destroy $old_parent
    incr removed
  }
  puts "post_cts.tcl: group $group, [llength [dict get $halves w]] and [llength [dict get $halves e]] lane flops\
 on two [$master getName] leaves at x = [lindex $leaf_x 0] and [lindex $leaf_x 1] dbu, [llength $emptied] old\
 leaves, $removed removed"
}

# Give each TX lane flop a side buffer for its other loads
# A lane flop that drives only its lane gate switches in about 15 ps at SS instead of 35 to 50, which takes
# up to 8 ps of spread and some OCV off the lane. The encode gates, the scan input and any lockup latch move
# to one SLVT BUFx2 beside the flop.
set side_master [$db findMaster BUFx2_ASAP7_75t_SL]
set side_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {tx[01]_*} [$bterm getName]] && ![string match tx_fclk* [$bterm getName]]} {
    continue
  }
  set gate [rvc_lane_gate $bterm]
  foreach flop [rvc_lane_flops $bterm] {
    set net [[$flop findITerm QN] getNet]
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
        lappend others $iterm
      }
    }
    if {![llength $others]} {
      continue
    }
    set side [odb::dbInst_create $block $side_master "[$flop getName]_side"]
    set side_net [odb::dbNet_create $block "[$flop getName]_side_net"]
    $net setDoNotTouch 0
    [$side findITerm A] connect $net
    [$side findITerm Y] connect $side_net
    [$side findITerm VDD] connect [$block findNet VDD]
    [$side findITerm VSS] connect [$block findNet VSS]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $side_net
    }
    $net setDoNotTouch 1
    lassign [$flop getLocation] x y
    $side setLocation $x [expr {$y - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    $side setPlacementStatus PLACED
    $side setDoNotTouch 1
    incr side_buffers
  }
}
puts "post_cts.tcl: $side_buffers side buffers behind the TX lane flops"

# Split the clock leaves that reach far from their buffer
# The tree builder keeps its clusters within 50 um almost everywhere, but not on the 256 port registers of
# rvc_ret's slot 0, which stand in one column along the west edge beside the ret_data pins. In run 21 one
# leaf buffer at y = 168 um drove 30 of them from y = 92 to 223 um, and 28 of those pins had 85.5 ps of
# clock slew at TT (limit 60). A leaf with a sink more than 50 um (Manhattan) from its buffer is clustered
# again by location: its sinks in order of y, then x, each group at most 30 sinks within 30 um of its first.
# The old buffer takes the largest group and moves to its centre, and each other group gets a buffer of the
# same master at its centre, fed from the old buffer's input net, so that every sink keeps its depth in the
# tree. The balancing below measures the arrivals afterwards. The TX lane leaves are built above and stay.
proc rvc_pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set split_reach [$block micronsToDbu 50.0]
set group_reach [$block micronsToDbu 30.0]
set split_leaves 0
set split_buffers 0
set leaves {}
foreach net [$block getNets] {
  set driver [rvc_driver $net]
  if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set leaf 0
      break
    }
    lappend sinks $iterm
  }
  if {!$leaf || ![llength $sinks]} {
    continue
  }
  lassign [rvc_pin_centre [$driver findITerm Y]] dx dy
  set far 0
  foreach iterm $sinks {
    lassign [rvc_pin_centre $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $split_reach} {
      set far 1
    }
  }
  if {$far} {
    lappend leaves [list $net $driver $sinks]
  }
}
foreach entry $leaves {
  lassign $entry net driver sinks
  set ordered {}
  foreach iterm $sinks {
    lappend ordered [list $iterm {*}[rvc_pin_centre $iterm]]
  }
  set ordered [lsort -integer -index 2 [lsort -integer -index 1 $ordered]]
  set groups {}
  set group {}
  foreach item $ordered {
    lassign $item iterm x y
    if {[llength $group]} {
      lassign [lindex $group 0] first fx fy
      if {[llength $group] >= 30 || abs($x - $fx) + abs($y - $fy) > $group_reach} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $item
  }
  lappend groups $group
  set largest 0
  for {set i 1} {$i < [llength $groups]} {incr i} {
    if {[llength [lindex $groups $i]] > [llength [lindex $groups $largest]]} {
      set largest $i
    }
  }
  set parent [[$driver findITerm A] getNet]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  for {set i 0} {$i < [llength $groups]} {incr i} {
    set group [lindex $groups $i]
    set x_sum 0
    set y_sum 0
    foreach item $group {
      incr x_sum [lindex $item 1]
      incr y_sum [lindex $item 2]
    }
    set cx [expr {$x_sum / [llength $group]}]
    set cy [expr {($y_sum / [llength $group]) / $row_height * $row_height}]
    if {$i == $largest} {
      rvc_place_cell $block $driver $cx $cy
      continue
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split_$i"]
    rvc_place_cell $block $buffer $cx $cy
    set leaf [odb::dbNet_create $block "[$net getName]_split_$i"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr split_buffers
  }
  incr split_leaves
  puts "post_cts.tcl: leaf [$net getName] of [llength $sinks] sinks split into [llength $groups] groups"
}
puts "post_cts.tcl: $split_leaves clock leaves split, $split_buffers new leaf buffers"

# Read the constraints again with the tree built, so that clocks propagate and the port budgets count from
# the tree's mean arrival. The forwarded clocks' pre-tree latency goes first.
unset_clock_latency -source [get_clocks tx_fclk*]
set ::clock_tree_built 1
read_sdc $::env(RVC_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

# Return the rising arrival in ps at an instance pin
proc rvc_arrival {inst pin_name} {
  set pin [sta::find_pin "[$inst getName]/$pin_name"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Return the clock pins that a gate's output reaches through clock buffers, as {instance pin} pairs
proc rvc_gated_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# Return the mean rising arrival in ps over {instance pin} pairs
proc rvc_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach entry $pins {
    set arrival [rvc_arrival {*}$entry]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Return the net above a clock pin, among the buffers that drive it, whose arrival in ps is nearest the
# wanted one, with that arrival
proc rvc_net_above {inst pin_name wanted} {
  set best [[$inst findITerm $pin_name] getNet]
  set best_arrival [rvc_arrival $inst $pin_name]
  set net $best
  while {1} {
    set driver [rvc_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set arrival [rvc_arrival $driver A]
    if {$arrival eq ""} {
      break
    }
    if {abs($arrival - $wanted) < abs($best_arrival - $wanted)} {
      set best $net
      set best_arrival $arrival
    }
  }
  return [list $best $best_arrival]
}

# Hang a clock pin on a buffer of its own, fed from a net of the tree and placed beside that net's driver.
# Placed beside the pin, such buffers drew long wires from the trunks, which slowed every register.
proc rvc_hang {inst pin_name net name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] $name]
  set driver [rvc_driver $net]
  if {$driver ne "NULL"} {
    $buffer setLocation {*}[$driver getLocation]
  } else {
    $buffer setLocation {*}[$inst getLocation]
  }
  $buffer setPlacementStatus PLACED
  set feed [odb::dbNet_create $block "${name}_net"]
  $feed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set iterm [$inst findITerm $pin_name]
  $iterm disconnect
  $iterm connect $feed
}

# Hang a clock pin on a buffer of its own under the net above it whose arrival is nearest the wanted one
# less the buffer's delay, and return the time gained in ps. Hung on a trunk net itself, the pin took the
# slew of the trunk's far end (68.2 ps at TT on the divider in run 5, limit 60).
proc rvc_feed {inst pin_name wanted name} {
  set arrival [rvc_arrival $inst $pin_name]
  lassign [rvc_net_above $inst $pin_name [expr {$wanted - $::rvc_buffer_delay}]] net net_arrival
  if {$net eq [[$inst findITerm $pin_name] getNet] || $arrival - $net_arrival - $::rvc_buffer_delay < 10.0} {
    return 0.0
  }
  rvc_hang $inst $pin_name $net $name
  return [expr {$arrival - $net_arrival - $::rvc_buffer_delay}]
}
set ::rvc_buffer_delay 35.0

# the registers' own arrival, without the gated branches
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sinks [rvc_gated_sinks $inst]
    lappend gates [list $inst $sinks]
    foreach sink $sinks {
      dict set gated [[lindex $sink 0] getName] 1
    }
  }
}
set free {}
foreach pin [all_registers -clock_pins -rise_clock clk_core] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![dict exists $gated [$inst getName]]} {
    lappend free [list $inst [get_property $pin lib_pin_name]]
  }
}
set target [rvc_mean_arrival $free]
puts [format "post_cts.tcl: %d free registers of clk_core arrive at %.1f ps on average" [llength $free] $target]

# Hang the clock gates higher in the tree, so that their registers and SRAMs arrive with the free registers.
# The tree builder puts every gate at the leaf level and its branch below it, up to 200 ps late. The gates
# that want the same net share new buffers on it, eight at most each, placed beside the net's driver.
# Hanging them on the net itself loaded some trunk nets with 40 pins and long wires, which slowed the
# registers below them by 30 ps.
set buffer_delay 35.0
set groups {}
foreach entry $gates {
  lassign $entry gate sinks
  set mean [rvc_mean_arrival $sinks]
  if {$mean eq "" || $mean - $target < 15.0} {
    continue
  }
  set wanted [expr {[rvc_arrival $gate CLK] - ($mean - $target) - $buffer_delay}]
  lassign [rvc_net_above $gate CLK $wanted] net net_arrival
  if {$net ne [[$gate findITerm CLK] getNet]} {
    dict lappend groups [$net getName] [list $gate {*}[$gate getLocation]]
  }
}

# split each group into runs of at most eight gates from west to east, so that no buffer drives a long net
set runs {}
dict for {net_name members} $groups {
  set members [lsort -integer -index 1 $members]
  for {set first 0} {$first < [llength $members]} {incr first 8} {
    lappend runs [list $net_name [lmap member [lrange $members $first [expr {$first + 7}]] {lindex $member 0}]]
  }
}
set clock_buffer [$db findMaster BUFx12_ASAP7_75t_SL]
set moved 0
set index 0
foreach run $runs {
  lassign $run net_name members
  set x_sum 0
  set y_sum 0
  foreach gate $members {
    lassign [$gate getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set buffer [odb::dbInst_create $block $clock_buffer "clock_gate_feed_$index"]
  set source [rvc_driver [$block findNet $net_name]]
  if {$source ne "NULL"} {
    lassign [$source getLocation] x y
  } else {
    set x [expr {$x_sum / [llength $members]}]
    set y [expr {$y_sum / [llength $members]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # The net's name differs from the buffer's, because a netlist has one name space for both. Run 4 named them
  # alike, and sign-off found the 15 feed nets without parasitics.
  set feed [odb::dbNet_create $block "clock_gate_feed_net_$index"]
  $feed setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $feed
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  foreach gate $members {
    set iterm [$gate findITerm CLK]
    $iterm disconnect
    $iterm connect $feed
    incr moved
  }
  incr index
}
puts "post_cts.tcl: moved $moved of [llength $gates] clock gates up the tree, on $index new buffers"

# Feed the clk_cfg divider from near the root, and give it a stronger flop, so that the register block arrives
# with clk_core. Behind the divider, its gate, the scan mux and a tree of its own, it is otherwise 300 ps late.
set divider [$block findInst u_clkrst.u_cfg_clk_gate]
while {$divider ne "NULL" && ![[$divider getMaster] isSequential]} {
  set divider [rvc_driver [[$divider findITerm A] getNet]]
}
if {$divider eq "NULL"} {
  utl::error FLW 955 "post_cts.tcl: no divider flop found behind u_clkrst.u_cfg_clk_gate"
}
$divider swapMaster [$db findMaster SDFHx4_ASAP7_75t_L]

# Keep repair off the nets from the divider to the clk_cfg gate. The clock is generated at the gate, so STA
# takes these nets for data, and in run 6's first tree hold repair of the divider's phase output strung 27
# buffers into them, which put the register block 600 ps late.
set buffers {}
set net [[[$block findInst u_clkrst.u_cfg_clk_gate] findITerm A] getNet]
while {$net ne "NULL"} {
  set driver [rvc_driver $net]
  if {$driver eq "NULL" || $driver eq $divider} {
    break
  }
  if {[regexp {^BUF} [[$driver getMaster] getName]]} {
    lappend buffers [$driver getName]
  }
  set net [[lindex [lsearch -all -inline -not [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""] 0] getNet]
}
# Take off the buffers that placement's slew repair put there (two in run 6, about 70 ps).
foreach name $buffers {
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "post_cts.tcl: removed [llength $buffers] buffers between the divider and its gate"
# The divider's own output net stays free, because it also feeds the next scan input of its chain, whose
# hold repair needs it.
set net [[[$block findInst u_clkrst.u_cfg_clk_gate] findITerm A] getNet]
while {$net ne "NULL"} {
  set driver [rvc_driver $net]
  if {$driver eq "NULL" || $driver eq $divider} {
    break
  }
  $net setDoNotTouch 1
  set net [[lindex [lsearch -all -inline -not [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""] 0] getNet]
}
set cfg_sinks {}
foreach pin [all_registers -clock_pins -rise_clock clk_cfg] {
  lappend cfg_sinks [list [sta::sta_to_db_inst [$pin instance]] [get_property $pin lib_pin_name]]
}
set cfg_mean [rvc_mean_arrival $cfg_sinks]
set wanted [expr {[rvc_arrival $divider CLK] - ($cfg_mean - $target)}]
set gain [rvc_feed $divider CLK $wanted divider_feed]
puts [format "post_cts.tcl: clk_cfg registers at %.1f ps, divider fed %.1f ps earlier" $cfg_mean $gain]

# Feed the clk_core input of each RX clock mux from higher in the tree, so that the RX groups arrive with
# clk_core in shift. From a leaf of clk_core, the mux and the group tree put them 127 ps late at SS in run 5,
# which missed hold by 92.3 ps into the RX FIFO and the read pointer synchronizers. The group tree's delay is
# read on rx_fclk, the clock that this session times through the mux.
foreach group {0 1} {
  set mux [$block findInst u_clkrst.u_rx${group}_clk_mux.u_mux]
  if {$mux eq "NULL"} {
    utl::error FLW 956 "post_cts.tcl: no clock mux u_clkrst.u_rx${group}_clk_mux.u_mux"
  }
  set rx_sinks {}
  foreach pin [all_registers -clock_pins -rise_clock rx_fclk$group] {
    lappend rx_sinks [list [sta::sta_to_db_inst [$pin instance]] [get_property $pin lib_pin_name]]
  }
  set branch [expr {[rvc_mean_arrival $rx_sinks] - [rvc_arrival $mux A1]}]
  set core_arrival [rvc_arrival $mux B1]
  if {$core_arrival eq ""} {
    utl::error FLW 957 "post_cts.tcl: clk_core does not reach [$mux getName]/B1"
  }
  set gain [rvc_feed $mux B1 [expr {$target - $branch}] rx${group}_shift_feed]
  puts [format "post_cts.tcl: RX group %d in shift at %.1f ps, its clk_core input fed %.1f ps earlier" \
    $group [expr {$core_arrival + $branch}] $gain]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "post_cts.tcl: clk_cfg registers now at %.1f ps, free clk_core registers at %.1f ps" \
  [rvc_mean_arrival $cfg_sinks] [rvc_mean_arrival $free]]
report_worst_slack -max
report_worst_slack -min

# Leave the TX lane outputs out of repair. Their cells are sized by the lane budget and kept from the
# resizer, and with both corners loaded the forwarded clocks' latency mixes them (slow data against a fast
# clock), so the lane checks in this session are not real. Sign-off and tx_skew.tcl time the lanes one
# corner at a time against the committed constraints, which keep these checks.
set_false_path -to [get_ports {tx0_* tx1_*}]

# Repair setup, then hold with the kit's delay cells
# The platform bars every cell under unit drive (*xp*), the delay cells among them, which left hold repair
# with BUFx2 at about 10 ps a cell at FF (16,114 in this stage in run 18). The delay cells are freed for hold
# repair alone, so that no setup repair strings them into a path.
proc rvc_repair_timing {} {
  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing_helper -setup
  unset_dont_use $delay_cells
  repair_timing_helper -hold
  set_dont_use $delay_cells
}

# repair at both corners
# Slews are repaired with the flow's slew margin first, because the placement estimate under-reads the wires
# of weak drivers. In run 5, 69 pins behind INVx1 cells reached 0.377 ns at SS once routed (limit 0.32).
# Hold is repaired here with both corners loaded, so that no hold buffer costs setup at SS. Run 7 repaired
# hold one corner a session instead: it took as many buffers (15,437 against 16,082), its session at FF left
# -89.4 ps of setup at SS, and the routed design missed setup at SS by 15.9 ps.
repair_design_helper
rvc_repair_timing
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Put one delay buffer in front of each clock pin of a list of {instance pin wanted name}, of the size whose
# delay comes nearest the wanted one in ps. Every size is tried on the whole list at once.
proc rvc_delay {entries} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffers {}
  set starts {}
  foreach entry $entries {
    lassign $entry inst pin_name wanted name
    lappend starts [rvc_arrival $inst $pin_name]
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $::rvc_delay_masters 0]] $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set feed [odb::dbNet_create $block "${name}_net"]
    $feed setSigType CLOCK
    set iterm [$inst findITerm $pin_name]
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $feed
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $iterm disconnect
    $iterm connect $feed
    lappend buffers $buffer
  }
  estimate_parasitics -placement
  set delays {}
  foreach master $::rvc_delay_masters {
    foreach buffer $buffers {
      $buffer swapMaster [$db findMaster $master]
    }
    sta::worst_slack_cmd max
    set row {}
    foreach entry $entries start $starts {
      lappend row [expr {[rvc_arrival {*}[lrange $entry 0 1]] - $start}]
    }
    lappend delays $row
  }
  set index 0
  foreach entry $entries buffer $buffers {
    lassign $entry inst pin_name wanted
    set best 0
    for {set size 1} {$size < [llength $::rvc_delay_masters]} {incr size} {
      if {abs($wanted - [lindex $delays $size $index]) < abs($wanted - [lindex $delays $best $index])} {
        set best $size
      }
    }
    $buffer swapMaster [$db findMaster [lindex $::rvc_delay_masters $best]]
    puts [format "post_cts.tcl: %s/%s delayed %.1f ps of %.1f by %s" [$inst getName] $pin_name \
      [lindex $delays $best $index] $wanted [lindex $::rvc_delay_masters $best]]
    incr index
  }
  sta::worst_slack_cmd max
}
set ::rvc_delay_masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Trim the clock branches against the registers of clk_core, measured after repair
# The gate moves above go by whole tree levels of about 30 ps, from arrivals read before their own feed
# buffers loaded the trunks and before repair moved cells. Run 5 came out at 85.2 ps of clk_core skew at SS
# (limit 80), with the RX return stages and the probe lookup address late and the mirror update rows early.
# The TX lane flops stay out of the trim, so that every lane of a group keeps the same leaf.
set others {}
foreach name $::rvc_lane_flop_names {
  dict set others $name 1
}
foreach name {clk_cfg rx_fclk0 rx_fclk1} {
  foreach pin [all_registers -clock_pins -rise_clock $name] {
    dict set others [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}
set core_free {}
foreach entry $free {
  lassign $entry inst pin_name
  if {$inst ne $divider && ![dict exists $others [$inst getName]]} {
    lappend core_free $entry
  }
}
set target [rvc_mean_arrival $core_free]
puts [format "post_cts.tcl: %d free registers of clk_core only at %.1f ps after repair" [llength $core_free] $target]

# move the trunk buffers above late leaves to the middle of their loads
# The tree builder left clkbuf_5_0_0_clk_core 53 um from the west edge, with long wires to eight leaves along
# it, which set the latest free registers in run 5 (u_probe.look_addr, 361 ps at SS against 319 on average).
# A BUFx24 there gained 2 ps, and the same buffer moved to its leaves gained 10.
set leaves {}
foreach entry $core_free {
  lassign $entry inst pin_name
  dict lappend leaves [[$inst findITerm $pin_name] getNet] $entry
}
set trunk_buffers {}
dict for {leaf sinks} $leaves {
  set leaf_buffer [rvc_driver $leaf]
  if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]
      || [rvc_mean_arrival $sinks] - $target < 25.0} {
    continue
  }
  set parent [rvc_driver [[$leaf_buffer findITerm A] getNet]]
  if {$parent ne "NULL" && [lsearch -exact $trunk_buffers $parent] < 0} {
    lappend trunk_buffers $parent
  }
}
foreach parent $trunk_buffers {
  set x_sum 0
  set y_sum 0
  set loads 0
  foreach iterm [[[$parent findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
      incr loads
    }
  }
  $parent setLocation [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]
  puts "post_cts.tcl: [$parent getName] moved to the middle of its $loads loads"
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# hang the late gates higher
set lifted {}
foreach entry $gates {
  lassign $entry gate sinks
  set mean [rvc_mean_arrival $sinks]
  if {$mean eq "" || $mean - $target < 15.0} {
    continue
  }
  set gain [rvc_feed $gate CLK [expr {[rvc_arrival $gate CLK] - ($mean - $target)}] "clock_gate_lift_[llength $lifted]"]
  puts [format "post_cts.tcl: %s branch at %.1f ps, hung %.1f ps higher" [$gate getName] $mean $gain]
  lappend lifted $entry
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# delay the early gates and registers
# A gate hung higher by a whole level can overshoot, so each gate and register is measured again here.
set entries {}
foreach entry $gates {
  lassign $entry gate sinks
  set mean [rvc_mean_arrival $sinks]
  if {$mean ne "" && $target - $mean > 10.0} {
    lappend entries [list $gate CLK [expr {$target - $mean}] "clock_gate_delay_[llength $entries]"]
  }
}
foreach entry $core_free {
  set arrival [rvc_arrival {*}$entry]
  if {$arrival ne "" && $target - $arrival > 15.0} {
    lappend entries [list {*}$entry [expr {$target - $arrival}] "clock_delay_[llength $entries]"]
  }
}
if {[llength $entries]} {
  rvc_delay $entries
}
puts [format "post_cts.tcl: %d branches hung higher, %d delayed, free clk_core registers now at %.1f ps" \
  [llength $lifted] [llength $entries] [rvc_mean_arrival $core_free]]

# repair again around the trimmed branches
detailed_placement
estimate_parasitics -placement
rvc_repair_timing
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# double width and spacing on the trunks
# A trunk net drives only clock buffers and inverters. Leaves, which reach registers, gates and SRAMs, keep
# the default rule, and so do M2 and M3, where the pins are reached. The TX leaves take the rule as well,
# because their span sets the skew between lanes.
create_ndr -name clock_trunk \
  -width {M2 0.018 M3 0.018 M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
  -spacing {M2 0.018 M3 0.018 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && $net ne [[$block findBTerm clk_core] getNet]} {
    continue
  }
  set trunk 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
      break
    }
  }
  if {($trunk && $loads) || [string match "tx?_leaf*" [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "post_cts.tcl: clock_trunk rule on $trunks trunk nets"
