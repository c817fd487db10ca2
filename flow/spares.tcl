# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# cells of one group: name, master and count
# The kit has no two-input multiplexer, so AO22 with a spare inverter on the select stands in for one.
set ::spare_kinds {
  inv   INVx2_ASAP7_75t_L    8
  buf   BUFx4_ASAP7_75t_L    4
  nand2 NAND2x1_ASAP7_75t_L  8
  nor2  NOR2x1_ASAP7_75t_L   8
  aoi21 AOI21x1_ASAP7_75t_L  6
  oai21 OAI21x1_ASAP7_75t_L  6
  ao22  AO22x1_ASAP7_75t_L   4
  oai22 OAI22x1_ASAP7_75t_L  4
  xor2  XOR2x1_ASAP7_75t_L   2
  dff   DFFHQNx1_ASAP7_75t_L 10
}
foreach name [concat TIELOx1_ASAP7_75t_L [lmap {kind name count} $::spare_kinds {set name}]] {
  if {[$db findMaster $name] eq "NULL"} {
    utl::error FLW 951 "spares.tcl: the kit has no $name"
  }
}

# Groups beside the units that later changes most likely touch, each at the median of its registers' places
set unit_groups {
  evict_stage {u_evict.*stag*}      "eviction staging"
  evict       {u_evict.*}           "eviction buffer port and intake"
  lookup      {u_lookup.*upd*}      "mirror updates"
  probe       {u_probe.*}           "probe table and address match"
  counters    {u_regs.counter_q*}   "event counters"
}

# Keep-outs: macros with their row halo, and hard placement blockages
set halo [expr {round(1.5 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A group spreads its cells over every other row of a box this size, so that the rows between stay free for
# the logic around it and legalization moves little.
set box_width [expr {round(8.0 * $dbu)}]
set box_rows 18
set box_height [expr {$box_rows * $row_height}]

# Return whether a group's box centred on a point lies in the core and clear of every keep-out
proc spare_box_free {x y} {
  upvar #0 spare_geometry geometry
  lassign $geometry core_box keepouts width height
  lassign $core_box cx0 cy0 cx1 cy1
  set x0 [expr {$x - $width / 2}]
  set y0 [expr {$y - $height / 2}]
  set x1 [expr {$x0 + $width}]
  set y1 [expr {$y0 + $height}]
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    return 0
  }
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      return 0
    }
  }
  return 1
}

# Return the free point nearest a wanted one, searched on rings 0.5 um apart
proc spare_nearest_free {x y dbu} {
  if {[spare_box_free $x $y]} {
    return [list $x $y]
  }
  for {set ring 1} {$ring <= 120} {incr ring} {
    set best ""
    set step [expr {round($dbu / 2.0)}]
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[spare_box_free $px $py]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  return ""
}

set ::spare_geometry [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $keepouts $box_width $box_height]

# Return the median of a list of numbers
proc spare_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# place the unit groups
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    lappend flops $inst
  }
}
set groups {}
foreach {group pattern reason} $unit_groups {
  set xs {}
  set ys {}
  foreach inst $flops {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    utl::error FLW 952 "spares.tcl: no register matches $pattern for the $group group"
  }
  set point [spare_nearest_free [spare_median $xs] [spare_median $ys] $dbu]
  if {$point eq ""} {
    utl::error FLW 953 "spares.tcl: no free place near the $reason for the $group group"
  }
  lappend groups [list $group {*}$point "$reason, [llength $xs] registers"]
}

# Spread the other groups on a grid of four columns and four rows over the core, and leave out a grid point
# that a unit group already serves.
set spacing [expr {round(20.0 * $dbu)}]
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / 4}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / 4}]
    set point [spare_nearest_free [expr {round($x)}] [expr {round($y)}] $dbu]
    if {$point eq ""} {
      continue
    }
    lassign $point px py
    set served 0
    foreach entry $groups {
      if {hypot([lindex $entry 1] - $px, [lindex $entry 2] - $py) < $spacing} {
        set served 1
      }
    }
    if {!$served} {
      lappend groups [list "core_[expr {$row + 1}][expr {$column + 1}]" $px $py "grid point"]
    }
  }
}

# Put one group's cells on every other row of its box, each cell followed by twice its width of space. Every
# input goes to a tie-low cell placed ahead of its kind's cells, and outputs stay open. One tie cell for the
# whole group drove about 130 pins and broke the slew limit (run 24, spare group core_21).
proc spare_group {group x y} {
  upvar #0 spare_kinds kinds
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $::spare_geometry core_box keepouts width height
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x0 [expr {$x - $width / 2}]
  set y0 [expr {($y - $height / 2) / $row_height * $row_height}]

  set cells {}
  foreach {kind name count} $kinds {
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] "spare_${group}_tielo_${kind}"]
    set low [odb::dbNet_create $block "spare_${group}_low_${kind}"]
    [$tie findITerm L] connect $low
    lappend cells $tie
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster $name] "spare_${group}_${kind}_$n"]
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[$iterm isInputSignal] && $type ne "POWER" && $type ne "GROUND"} {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
  }

  set cx $x0
  set cy $y0
  set area 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$cx + $cell_width > $x0 + $width} {
      set cx $x0
      incr cy [expr {2 * $row_height}]
    }
    $inst setLocation [expr {$cx / $site_width * $site_width}] $cy
    $inst setPlacementStatus PLACED
    incr cx [expr {3 * $cell_width}]
    set area [expr {$area + double($cell_width) * [[$inst getMaster] getHeight]}]
  }
  return [list [llength $cells] $area]
}

# place every group, and report
set dbu2 [expr {double($dbu) * $dbu}]
set total_cells 0
set total_area 0
set report_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
set report [open $report_dir/spares.rpt w]
puts $report "# spare cell groups, written by flow/spares.tcl"
puts $report "# A group holds [join [lmap {kind name count} $::spare_kinds {format "%d %s" $count $kind}] {, }] and a tie-low cell for each kind."
puts $report [format "%-18s %-8s %-8s %-6s %-8s %s" group x_um y_um cells area_um2 place]
foreach entry $groups {
  lassign $entry group x y reason
  lassign [spare_group $group $x $y] cells area
  incr total_cells $cells
  set total_area [expr {$total_area + $area / $dbu2}]
  set line [format "%-18s %-8.1f %-8.1f %-6d %-8.2f %s" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    $cells [expr {$area / $dbu2}] $reason]
  puts $report $line
  puts "spares.tcl: $line"
}

# Count logic cells only, without macros, taps, fillers and decaps.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set share [expr {100.0 * $total_area / ($cell_area / $dbu2)}]
puts $report ""
puts $report [format "spares %d cells in %d groups, %.1f um2, %.2f%% of %.0f um2 of standard cells" \
  $total_cells [llength $groups] $total_area $share [expr {$cell_area / $dbu2}]]
close $report
puts [format "spares.tcl: %d cells in %d groups, %.1f um2, %.2f%% of the standard-cell area, report in %s/spares.rpt" \
  $total_cells [llength $groups] $total_area $share $report_dir]

# Connect the supply pins, then mark the gates, tie cells and tie nets dont-touch, so that repair neither sizes
# nor removes them. global_connect skips dont-touch cells, so the marks come after it. The flops stay unmarked,
# because the tree builder stops on a dont-touch register (ODB-0370).
global_connect
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match spare_*_dff_* $name]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares.tcl: $marked spare gates and tie cells marked dont-touch"
