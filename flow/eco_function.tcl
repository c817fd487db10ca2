# Functional ECO on the release's final database

# ECO_INPUT is the release's final database and ECO_EDITS the edit list of flow/eco_cones.py, both in the
# results folder. The session adds the new cones' gates, moves the changed endpoints onto them, removes the
# gates that then drive nothing, and places the new gates with every other cell held. The changed nets leave
# without a wire but with global routing guides, so that the release's routed ECO steps (flow/eco.tcl,
# flow/eco_route.tcl) run on the result unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set ::rvc_scan_en_free 1
file copy -force $::env(RVC_SDC) $::env(RESULTS_DIR)/5_0_eco_function.sdc
load_design $::env(ECO_INPUT) 5_0_eco_function.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set report_file $::env(REPORTS_DIR)/5_0_eco_function.txt
set report [open $report_file w]

proc note {line} {
  global report
  puts "eco_function.tcl: $line"
  puts $report $line
}

# fillers out, so that the new gates find room
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
remove_fillers
note "removed $fillers filler cells"

# record the cells as they are, and hold them
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# names as synthesis wrote them: the database escapes brackets
set ::by_name [dict create]
foreach inst [$block getInsts] {
  dict set ::by_name [string map {\\ {}} [$inst getName]] $inst
}

proc find_inst {name} {
  if {![dict exists $::by_name $name]} {
    utl::error FLW 990 "eco_function.tcl: no instance $name in the database"
  }
  return [dict get $::by_name $name]
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 991 "eco_function.tcl: no pin $pin on [$inst getName]"
  }
  return $iterm
}

set ::added {}
set ::removed_nets [dict create]
set ::changed_nets [dict create]
set ::released {}
set ::counter 0

proc mark {net} {
  dict set ::changed_nets [$net getName] $net
}

# the net that an edit names: a pin's net, a port's or a tie cell's
proc resolve {kind args} {
  global block db
  switch $kind {
    inst {
      lassign $args name pin
      set iterm [find_iterm [find_inst $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_s7_net_[incr ::counter]"]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        utl::error FLW 992 "eco_function.tcl: no port [lindex $args 0]"
      }
      set net [$bterm getNet]
    }
    const {
      set master [$db findMaster [expr {[lindex $args 0] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set name "eco_s7_tie_[incr ::counter]"
      set inst [odb::dbInst_create $block $master $name]
      dict set ::by_name $name $inst
      lappend ::added $inst
      set net [odb::dbNet_create $block "${name}_net"]
      [find_iterm $inst [expr {[lindex $args 0] ? "H" : "L"}]] connect $net
    }
    default {
      utl::error FLW 993 "eco_function.tcl: unknown reference $kind"
    }
  }
  mark $net
  return $net
}

proc eco_add_inst {name master_name} {
  global block db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 994 "eco_function.tcl: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set ::by_name $name $inst
  lappend ::added $inst
}

proc eco_add_output {name pin} {
  global block
  set net [odb::dbNet_create $block "${name}_$pin"]
  [find_iterm [find_inst $name] $pin] connect $net
  mark $net
}

proc eco_connect {name pin args} {
  [find_iterm [find_inst $name] $pin] connect [resolve {*}$args]
}

proc eco_reconnect {name pin args} {
  set iterm [find_iterm [find_inst $name] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::released $old
    mark $old
  }
  $iterm connect [resolve {*}$args]
  note "endpoint $name/$pin: from net [expr {$old eq "NULL" ? "none" : [$old getName]}]"
}

# the edits
source $::env(RESULTS_DIR)/$::env(ECO_EDITS)
note "added [llength $::added] cells"

# remove the gates that drive nothing now, back through their inputs
# Registers, clock gates, macros and the clock tree stay. A hold buffer on a released D input goes with it.
set removed {}
set work $::released
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $::removed_nets $net]} {
    continue
  }
  if {[$net getSigType] ni {SIGNAL}} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  if {$driver eq ""} {
    dict set ::removed_nets $net 1
    dict unset ::changed_nets [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG|TIE)} $master] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set busy 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$other ne $net} {
        set busy 1
      }
    } else {
      lappend inputs $other
    }
  }
  if {$busy} {
    continue
  }
  lappend removed "[$inst getName] $master"
  odb::dbInst_destroy $inst
  dict set ::removed_nets $net 1
  dict unset ::changed_nets [$net getName]
  odb::dbNet_destroy $net
  foreach other $inputs {
    mark $other
    lappend work $other
  }
}
note "removed [llength $removed] cells that drive nothing now"
foreach line $removed {
  note "  removed $line"
}

# place the new cells beside their pins, then legalize them alone, with two free sites each side
# A new cell whose pins reach only other new cells is placed once those are.
set located [dict create]
set pending $::added
while {[llength $pending]} {
  set waiting {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ([lsearch -exact $::added $other_inst] >= 0 && ![dict exists $located $other_inst])} {
          continue
        }
        set box [$other_inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    dpl::set_padding_inst $inst 2 2
    dict set located $inst 1
  }
  if {[llength $waiting] == [llength $pending]} {
    utl::error FLW 995 "eco_function.tcl: [llength $waiting] new cells reach no placed cell"
  }
  set pending $waiting
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 3] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# report what moved, and what the new cells are
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr moved
    note "  moved or resized [$inst getName]"
  }
}
note "moved or resized $moved cells of the release"
foreach inst $::added {
  lassign [$inst getLocation] x y
  note "  added [$inst getName] [[$inst getMaster] getName] at [$block dbuToMicrons $x] [$block dbuToMicrons $y]"
}

# take the wires off the changed nets, and give them global routing guides
# Global routing routes only the nets without a wire. The other nets keep the wires and guides of the
# release, and the routed ECO's steps time, repair and route on this database as on the route stage's.
dict for {name net} $::changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
set unguided 0
dict for {name net} $::changed_nets {
  if {![llength [$net getGuides]]} {
    incr unguided
  }
}
note "[dict size $::changed_nets] nets changed, left without a wire for the routed ECO, $unguided of them without guides"
foreach name [lsort [dict keys $::changed_nets]] {
  note "  net $name"
}
if {$unguided} {
  utl::error FLW 996 "eco_function.tcl: $unguided changed nets have no global routing guides"
}
report_worst_slack -max
report_worst_slack -min
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
