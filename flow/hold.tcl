# Hold repair on the scan chains in the shift mode

# The clock tree stage repairs the functional mode, whose constraints leave scan_en free in the flow, so chain
# links within clk_core and clk_cfg are repaired there. A link between a register of clk_core and one of an RX
# group is false for hold in that mode, because the RX clocks are asynchronous, yet in shift every domain runs on
# clk_core through its clock mux. This session reads the committed shift constraints on the tree-built database
# and repairs hold at both corners on the scan inputs only: in shift the flops take SI, and buffers on the
# functional inputs would cost functional setup that this session can't see.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
file copy -force $::env(RVC_SHIFT_SDC) $::env(RESULTS_DIR)/4_shift.sdc
load_design 4_cts.odb 4_shift.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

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
  utl::error FLW 961 "shift_hold.tcl: no scan input found"
}
set_false_path -hold -to $other_pins
set_false_path -hold -to [all_outputs]
puts "shift_hold.tcl: $scan_pins scan inputs kept for hold repair, [llength $other_pins] other data pins left out"

puts "shift_hold.tcl: before repair"
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "shift_hold.tcl: after repair"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -format end

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
