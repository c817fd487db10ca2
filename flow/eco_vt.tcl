# Timing ECO by threshold-voltage swaps on the routed database

# VT_MODE is func or shift, CORNERS names the one corner loaded, VT_INPUT and VT_OUTPUT name the databases in
# the results folder, VT_SPEF the parasitics of the input, and VT_SETUP_MARGIN and VT_HOLD_MARGIN (ps) the
# margins. At SS (WC) the session repairs setup by moving cells of a failing path to a faster Vt, and at FF
# (BC) hold, by moving them to a slower one. The flavours of a cell share its footprint and pins, so the
# routed wires stay and the parasitics read still hold: the step needs no routing.
# It follows the routed ECO (flow/eco.tcl), whose repair times on the router's parasitics. The ECO's own new
# cells and nets are routed after that repair, and run 11 missed by 2 ps at sign-off on paths that the ECO
# had left with 0.4 and 3.3 ps.
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(VT_MODE)
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 980 "eco_vt.tcl: one corner a session, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set ::clock_tree_built 1
set ::rvc_scan_en_free 1
if {$mode eq "func"} {
  set sdc 5_4_vt_func.sdc
  file copy -force $::env(RVC_SDC) $::env(RESULTS_DIR)/$sdc
} elseif {$mode eq "shift"} {
  set sdc 5_4_vt_shift.sdc
  file copy -force $::env(RVC_SHIFT_SDC) $::env(RESULTS_DIR)/$sdc
} else {
  utl::error FLW 981 "eco_vt.tcl: VT_MODE must be func or shift, not '$mode'"
}
# The parasitics go in before the constraints, so that the port budgets' reference pin is picked on the
# routed wires at this corner, as sign-off picks it (flow/eco.tcl says why).
set empty [open $::env(RESULTS_DIR)/5_4_vt_empty.sdc w]
close $empty
load_design $::env(VT_INPUT) 5_4_vt_empty.sdc
read_spef $::env(RESULTS_DIR)/$::env(VT_SPEF)
read_sdc $::env(RESULTS_DIR)/$sdc
set ::block [ord::get_db_block]
set_propagated_clock [all_clocks]

# the same paths as the routed ECO's sessions (flow/eco.tcl): the TX lanes are the lane design's in func,
# and only what captures in shift is held to hold in shift
if {$mode eq "func"} {
  set_false_path -to [get_ports {tx0_* tx1_*}]
} else {
  source [file join [file dirname [info script]] shift_pins.tcl]
  lassign [rvc_shift_pins] kept other_pins
  set_false_path -hold -to $other_pins
  set_false_path -hold -to [all_outputs]
}

# the RVT cells, which hold repair may take, come from their own LEF: the flow's earlier stages load LVT and
# SLVT only
set rvt_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {[[ord::get_db] findLib [file rootname [file tail $rvt_lef]]] eq "NULL"} {
  read_lef -library $rvt_lef
}

# flavours from the slowest to the fastest, by the suffix of the cell's name
set ::flavours {R L SL}
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)
set ::tag "$mode at $corner"

# Cells that an earlier session of this step moved one way are not moved back the other way.
set swap_file $::env(RESULTS_DIR)/5_4_vt_swaps.txt
set ::moved [dict create]
if {[file exists $swap_file]} {
  set handle [open $swap_file r]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 4} {
      dict set ::moved [lindex $line 0] [lindex $line 3]
    }
  }
  close $handle
}

proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}

# the next flavour of a cell in a direction (faster or slower), or "" where there is none
proc next_master {master direction} {
  set parts [flavour_of $master]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts stem flavour
  set index [lsearch $::flavours $flavour]
  set index [expr {$direction eq "faster" ? $index + 1 : $index - 1}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set name $stem[lindex $::flavours $index]
  if {[llength [get_lib_cells -quiet $name]] == 0} {
    return ""
  }
  return $name
}

# slack in ps of the worst path to an endpoint pin
proc end_slack {pin kind} {
  set ends [find_timing_paths -path_delay $kind -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# the cells of a path that may change: data cells only, neither the clock network, nor a macro, nor a TX lane
proc path_cells {pathend} {
  set cells {}
  foreach pin [[$pathend path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[lsearch -exact $cells $name] >= 0} {
      continue
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [$inst isBlock] || [string match u_tx.gen_group* $name]} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {!$on_clock} {
      lappend cells $name
    }
  }
  return $cells
}

set ::swaps {}

# Repair the endpoints under the margin one at a time, worst first. A swap stays only if the endpoint's slack
# grows; the path is timed again after each.
proc repair {kind margin direction} {
  set ends [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  set pins {}
  foreach pathend $ends {
    lappend pins [get_full_name [$pathend pin]]
  }
  set left 0
  foreach name $pins {
    set pin [get_pins $name]
    set slack [end_slack $pin $kind]
    set tried {}
    while {$slack < $margin} {
      set pathend [lindex [find_timing_paths -path_delay $kind -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
      set done 0
      foreach cell [path_cells $pathend] {
        if {[lsearch -exact $tried $cell] >= 0} {
          continue
        }
        lappend tried $cell
        if {[dict exists $::moved $cell] && [dict get $::moved $cell] ne $direction} {
          continue
        }
        set inst [get_cells $cell]
        set master [get_property [get_lib_cells -of_objects $inst] name]
        set next [next_master $master $direction]
        if {$next eq ""} {
          continue
        }
        replace_cell $inst $next
        set now [end_slack $pin $kind]
        if {$now > $slack + 0.01} {
          lappend ::swaps [list $cell $master $next $direction]
          dict set ::moved $cell $direction
          puts [format "eco_vt.tcl: %s, %s %s -> %s, %s %.2f -> %.2f ps" $::tag $cell $master $next $name $slack $now]
          set slack $now
          set done 1
          break
        }
        replace_cell $inst $master
      }
      if {!$done} {
        break
      }
    }
    if {$slack < $margin} {
      incr left
      puts [format "eco_vt.tcl: %s, %s left at %.2f ps" $::tag $name $slack]
    }
  }
  puts "eco_vt.tcl: $::tag, [expr {$kind eq "max" ? "setup" : "hold"}] endpoints under $margin ps: [llength $pins] before, $left after"
  return [llength $pins]
}

puts "eco_vt.tcl: $::tag, before"
report_worst_slack -max
report_worst_slack -min
# A swap can take another endpoint under the margin, so the repair runs again, three passes at most, while
# the last pass swapped cells.
for {set pass 1} {$pass <= 3} {incr pass} {
  set before [llength $::swaps]
  if {$corner eq "WC"} {
    set found [repair max $setup_margin faster]
  } else {
    set found [repair min $hold_margin slower]
  }
  if {$found == 0 || [llength $::swaps] == $before} {
    break
  }
}
puts "eco_vt.tcl: $::tag, [llength $::swaps] cells swapped"
report_worst_slack -max
report_worst_slack -min

set handle [open $swap_file a]
foreach swap $::swaps {
  puts $handle $swap
}
close $handle
orfs_write_db $::env(RESULTS_DIR)/$::env(VT_OUTPUT)
