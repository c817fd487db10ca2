# Hold repair after the clock tree, in the shift mode

# The clock tree stage repairs the functional mode at both corners, scan inputs included, since sign-off's
# functional mode checks their hold as well (the kit's scan flops hold SI to its clock whatever SE is). A link
# between a register of clk_core and one of an RX group is false for hold in that mode, because the RX clocks
# are asynchronous, yet in shift every domain runs on clk_core through its clock mux. This session reads the
# committed shift constraints on the tree-built database and repairs hold at both corners on what captures in
# shift: the scan inputs, and the data inputs of the flops without scan, such as the RX read pointer
# synchronizers. Buffers on the functional inputs of scan flops would cost functional setup that this session
# can't see.
#
# scan_en stays free (constraints/rvc_shift.sdc): OpenSTA passes no clock edge through a clock gate whose SE is
# held at 1, so with scan_en held every register behind a clock gate was untimed here, and up to run 6 the
# links launched from them were not repaired (run 6: -14.0 ps at FF at sign-off, gated RX return stages into
# RX FIFO scan inputs).
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set ::rvc_scan_en_free 1
file copy -force $::env(RVC_SHIFT_SDC) $::env(RESULTS_DIR)/4_shift.sdc
load_design 4_cts.odb 4_shift.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# what captures in shift
source [file join [file dirname [info script]] shift_pins.tcl]
lassign [rvc_shift_pins] kept other_pins
if {![llength $kept]} {
  utl::error FLW 961 "shift_hold.tcl: no scan input found"
}
set_false_path -hold -to $other_pins
set_false_path -hold -to [all_outputs]
puts "shift_hold.tcl: [llength $kept] data pins that capture in shift kept for hold repair,\
 [llength $other_pins] functional inputs of scan flops left out"

puts "shift_hold.tcl: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min
# repair with the kit's delay cells, as post_cts.tcl does
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "shift_hold.tcl: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -format end

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
