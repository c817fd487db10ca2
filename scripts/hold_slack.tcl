# Hold slack of every endpoint, one mode a session

# Run through the flow's run target with CORNERS set; scripts/hold_buffers.sh gives the HOLD_* variables.
# HOLD_SDC is signoff for the committed constraints as sign-off reads them, or flow for scan_en free as the
# flow's repair sessions read them. In shift scan_en stays free in both, because OpenSTA passes no clock edge
# through a clock gate whose SE is held, and only what captures in shift is kept (flow/shift_pins.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(HOLD_MODE)
set ::clock_tree_built 1
if {$::env(HOLD_SDC) eq "flow" || $mode eq "shift"} {
  set ::rvc_scan_en_free 1
}
set sdc [expr {$mode eq "func" ? $::env(RVC_SDC) : $::env(RVC_SHIFT_SDC)}]
set sdc_copy hold_slack_[pid].sdc
file copy -force $sdc $::env(RESULTS_DIR)/$sdc_copy
load_design $::env(HOLD_INPUT) $sdc_copy
file delete $::env(RESULTS_DIR)/$sdc_copy
set tag "$::env(HOLD_INPUT), $mode ($::env(HOLD_SDC)) at $::env(CORNERS)"
puts "hold_slack: loaded $tag"

# the mode's endpoints
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] .. flow shift_pins.tcl]
  lassign [rvc_shift_pins] kept other_pins
  set_false_path -hold -to $other_pins
  set_false_path -hold -to [all_outputs]
}
if {$::env(HOLD_SDC) eq "flow" && $mode eq "func"} {
  set_false_path -to [get_ports {tx0_* tx1_*}]
}

# parasitics
set parasitics $::env(HOLD_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_spef $::env(RESULTS_DIR)/$parasitics
}
puts "hold_slack: parasitics from $parasitics"
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max
puts "hold_slack: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
puts "hold_slack: setup at the registers"
report_checks -path_delay max -to [all_registers -data_pins] -format end -group_path_count 3

# clock of each register, as the mode's constraints give it
set out [open $::env(HOLD_OUT).clocks w]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -clock $clock] {
    puts $out "[get_full_name [$pin instance]],[get_name $clock]"
  }
}
close $out

# endpoints within 200 ps of a miss, worst path each
set report $::env(HOLD_OUT).rpt
report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 200 -fields {} > $report
puts "hold_slack: endpoints written to $report"
set report_start $::env(HOLD_OUT).start.rpt
report_checks -path_delay min -format summary -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 200 > $report_start
puts "hold_slack: startpoints written to $report_start"
