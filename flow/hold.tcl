# Hold repair after the clock tree, in one mode at one corner

# HOLD_MODE is func or shift, and CORNERS names the one corner loaded. The clock tree stage repairs setup at
# both corners and no hold: with both corners loaded, a divided clock takes the slow corner's latency up to
# its divider at the fast corner too, so that the register block looked late at FF, and run 6's tree took
# 15,457 hold buffers for misses that sign-off, one corner at a time, does not see. Each session here times
# one mode at one corner, as sign-off does.
#
# func reads the tree stage's constraints, which leave scan_en free, so that chain links within clk_core and
# clk_cfg are repaired, and keep the TX lanes out of repair. shift reads the committed shift constraints and
# repairs the scan inputs only: a link between a register of clk_core and one of an RX group is false for
# hold in func, because the RX clocks are asynchronous, yet in shift every domain runs on clk_core through
# its clock mux. In shift the flops take SI, and buffers on the functional inputs would cost functional setup
# that the session can't see.
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(HOLD_MODE)
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 962 "hold.tcl: one corner a session, not '$::env(CORNERS)'"
}
set tag "$mode at $::env(CORNERS)"
set ::clock_tree_built 1
if {$mode eq "func"} {
  load_design 4_cts.odb 4_cts.sdc
} elseif {$mode eq "shift"} {
  # scan_en stays free, so that the registers behind clock gates are timed (constraints/rvc_shift.sdc)
  set ::rvc_scan_en_free 1
  file copy -force $::env(RVC_SHIFT_SDC) $::env(RESULTS_DIR)/4_shift.sdc
  load_design 4_cts.odb 4_shift.sdc
} else {
  utl::error FLW 963 "hold.tcl: HOLD_MODE must be func or shift, not '$mode'"
}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# The scan inputs are captured only in shift, with every clock mux on clk_core. The tree stage's
# constraints leave scan_en free, so that its repair of slew and setup sees the scan_en tree, but under
# the functional clocks they time the chain links into the clk_cfg registers through the divider's
# latency: on run 6's placement, the func session at FF found 7,181 hold misses down to -216.3 ps, most
# of them on u_regs scan inputs, and took 13,151 buffers for them. Their hold is repaired in shift only.
proc rvc_scan_inputs {} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    utl::error FLW 961 "hold.tcl: no scan input found"
  }
  return $pins
}
if {$mode eq "func"} {
  set_false_path -to [get_ports {tx0_* tx1_*}]
  set_false_path -hold -to [rvc_scan_inputs]
} else {
  # only the scan inputs
  set other_pins {}
  set scan_pins 0
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      incr scan_pins
    } else {
      lappend other_pins $pin
    }
  }
  if {!$scan_pins} {
    utl::error FLW 961 "hold.tcl: no scan input found"
  }
  set_false_path -hold -to $other_pins
  set_false_path -hold -to [all_outputs]
  puts "hold.tcl: $scan_pins scan inputs kept for hold repair, [llength $other_pins] other data pins left out"
}

puts "hold.tcl: $tag, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "hold.tcl: $tag, after repair, [expr {[llength [$block getInsts]] - $before}] cells added"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -format end

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
