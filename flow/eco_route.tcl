# Timing ECO on the routed database: route the nets that the repair sessions of flow/eco.tcl left without a wire

# ECO_INPUT and ECO_OUTPUT name the databases in the results folder. The router keeps the wire of every other
# net.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]
set touched [dict create]

# Route only when a repair session changed a cell. The routing session reroutes the kept nets that the
# access-point check below names as well (954 on run 6's ECO), and on run 6 those left 42 router violations
# in one dense patch, four of them shorts, so an ECO that changed nothing writes its input unchanged.
proc rvc_unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] in {SIGNAL CLOCK}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
if {![rvc_unrouted_nets $block]} {
  puts "eco_route.tcl: the repair sessions changed no net, so nothing is routed"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}

# take the wires off the nets that reach a pin away from its access points
# The router keeps every wire that is left, but its first three iterations visit every worker, clips of 7
# gcells offset by 0, 2 and 5. A worker that holds a kept wire's truncated end on a pin, and none of that
# pin's access points, stops the router with DRT-1231 (in run 5 on the 1 um long M2 pin SE of SDFHx1). The
# route stage's preferred access point stands for them all, so some nets are routed again needlessly.
proc worker_line_between {from to step} {
  if {$from < $to} {
    set first [expr {int(ceil(double($from) / $step))}]
    set last [expr {int(ceil(double($to) / $step)) - 1}]
  } else {
    set first [expr {int(floor(double($to) / $step)) + 1}]
    set last [expr {int(floor(double($from) / $step))}]
  }
  for {set index $first} {$index <= $last} {incr index} {
    if {$index % 7 in {0 2 5}} {
      return 1
    }
  }
  return 0
}
set grid [$block getGCellGrid]
set step_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set step_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
set decoder [odb::dbWireDecoder]
set stranded 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {![worker_line_between [$box xMin] [expr {[$box xMax] + 1}] $step_x]
        && ![worker_line_between [$box yMin] [expr {[$box yMax] + 1}] $step_y]} {
      continue
    }
    set access [lindex [$iterm getPrefAccessPoints] 0]
    if {$access eq ""} {
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
      continue
    }
    set inst [$iterm getInst]
    lassign [$access getPoint] x y
    lassign [$inst getLocation] origin_x origin_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
      R0 {set point [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]}
      MX {set point [list [expr {$origin_x + $x}] [expr {$origin_y + $height - $y}]]}
      MY {set point [list [expr {$origin_x + $width - $x}] [expr {$origin_y + $y}]]}
      R180 {set point [list [expr {$origin_x + $width - $x}] [expr {$origin_y + $height - $y}]]}
      default {set point {}}
    }
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $point]
  }
  if {![llength $pins]} {
    continue
  }
  $decoder begin [$net getWire]
  set found 0
  while {!$found && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    foreach pin $pins {
      lassign $pin xmin ymin xmax ymax point
      if {$x < $xmin || $x > $xmax || $y < $ymin || $y > $ymax} {
        continue
      }
      if {$point eq ""
          || [worker_line_between $x [lindex $point 0] $step_x]
          || [worker_line_between $y [lindex $point 1] $step_y]} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    dict set touched [$net getName] $net
    incr stranded
  }
}
puts "eco_route.tcl: $stranded nets reach a pin away from its access points"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# keep the guides of the nets without a wire only
# Every net of the route stage keeps its guides in the database. The router assigns tracks to every guided net,
# also over its own wires, so the guides of the nets that keep their wires are cleared.
# The cleared guides are kept, so that a net that a later round takes its wire off can be routed again.
set cleared 0
set unrouted 0
set unguided 0
set saved_guides [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    if {[llength [$net getGuides]]} {
      dict set saved_guides [$net getName] [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
      }]
      $net clearGuides
      incr cleared
    }
  } elseif {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set saved_guides [$net getName] [lmap guide [$net getGuides] {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
    }]
    incr unrouted
    if {![llength [$net getGuides]]} {
      incr unguided
    }
  }
}
puts "eco_route.tcl: $unrouted nets to route ($unguided without guides), guides cleared on $cleared nets"
if {$unguided} {
  utl::error FLW 972 "eco_route.tcl: $unguided nets without a wire have no guides"
}

# Return the router's violations in a report, as a list of {type nets box} triples, the box in um
# The router writes the report at the end even when it is empty; without it the count is unknown.
proc rvc_route_violations {report} {
  if {![file exists $report]} {
    return unknown
  }
  set violations {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      lappend violations [list [string trim [string range $line 15 end]] {} {}]
    } elseif {[string match "srcs:*" $line]} {
      set nets [lmap source [lrange [split $line] 1 end] {
        expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}
      }]
      lset violations end 1 $nets
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lset violations end 2 [list $x0 $y0 $x1 $y1]
    } elseif {$line ne ""} {
      utl::error FLW 973 "eco_route.tcl: unread line in $report: $line"
    }
  }
  close $handle
  return $violations
}

# route the nets without a wire
# On run 6's ECO the router reached 2 violations by its 19th iteration and ended its 64 with 42, so each round
# stops after 24 iterations. In run 21's ECO one end-of-line spacing on M4 between two nets stayed from an early
# iteration to the last, so up to two more rounds take the wires off the nets that the violations name and
# route them again from their guides, with every other wire kept. An ECO whose route does not end clean is
# rejected below.
set_thread_count $::env(NUM_CORES)
set drc_report $::env(REPORTS_DIR)/5_2_eco_route_drc.rpt
for {set round 1} {1} {incr round} {
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 24 -verbose 1
  set found [rvc_route_violations $drc_report]
  if {$found eq "unknown"} {
    set violations "unknown (no $drc_report)"
    break
  }
  set violations [llength $found]
  puts "eco_route.tcl: round $round left $violations router violations"
  if {$violations == 0 || $round == 3} {
    break
  }

  # clear the guides of every routed net, then take the named nets' wires off and give them guides again
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
      $net clearGuides
    }
  }
  # Leave the supply nets out: their straps and rails have no guides, and the signal net of the pair moves.
  set named {}
  foreach name [lsort -unique [concat {*}[lmap violation $found {lindex $violation 1}]]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
      continue
    }
    lappend named $name
  }
  if {![llength $named]} {
    puts "eco_route.tcl: the violations name no signal net, so no further round runs"
    break
  }

  # Take the neighbours too in the last round, every net with a guide within 0.5 um of a violation
  # Run 21's second round left the same markers as its first, because the named nets met the same fixed wires.
  if {$round == 2} {
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach violation $found {
      lassign [lindex $violation 2] x0 y0 x1 y1
      lappend boxes [list [expr {round(($x0 - 0.5) * $dbu)}] [expr {round(($y0 - 0.5) * $dbu)}] \
        [expr {round(($x1 + 0.5) * $dbu)}] [expr {round(($y1 + 0.5) * $dbu)}]]
    }
    set neighbours 0
    dict for {name guides} $saved_guides {
      if {$name in $named} {
        continue
      }
      foreach guide $guides {
        set rect [lindex $guide 2]
        set near 0
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {[$rect xMin] <= $bx1 && [$rect xMax] >= $bx0 && [$rect yMin] <= $by1 && [$rect yMax] >= $by0} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend named $name
          incr neighbours
          break
        }
      }
    }
    puts "eco_route.tcl: round 3 takes $neighbours more nets with a guide within 0.5 um of a violation"
  }
  foreach name $named {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 974 "eco_route.tcl: no net $name, which the router's report names"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getGuides]]} {
      if {![dict exists $saved_guides $name]} {
        utl::error FLW 975 "eco_route.tcl: net $name has no guides to route it again from"
      }
      foreach guide [dict get $saved_guides $name] {
        lassign $guide layer via_layer box congested
        odb::dbGuide_create $net $layer $via_layer $box $congested
      }
    }
  }
  puts "eco_route.tcl: round [expr {$round + 1}] routes [llength $named] nets again: [lrange $named 0 9]"
}
set rejected $::env(RESULTS_DIR)/5_2_eco_rejected.txt
file delete -force $rejected
if {![design_is_routed] || $violations ne "0"} {
  set handle [open $rejected w]
  puts $handle "The ECO route left $violations router violations (routed: [design_is_routed]); the route stage's database stands."
  close $handle
  puts "eco_route.tcl: REJECTED, the ECO route left $violations router violations (routed: [design_is_routed]),\
 so the route stage's database 5_2_route_drt.odb stands for 5_2_route.odb"
  exit
}

# write the database, then its parasitics in this session, after the database
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].spef
puts "eco_route.tcl: wrote $::env(ECO_OUTPUT)"
