# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# time the functional mode on extracted parasitics
# The committed constraints are read again with the tree built, and scan_en left free as in every repair of
# the flow, so that the chain links keep their hold checks. The TX lanes stay out of repair, as in
# post_cts.tcl, because with both corners loaded their forwarded clocks' latency mixes the corners.
set ::clock_tree_built 1
set ::rvc_scan_en_free 1
read_sdc $::env(RVC_SDC)
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {tx0_* tx1_*}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco.tcl: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# record the cells before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair setup, then hold, on the routed nets
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

# take the wires off every net of a new, resized or moved cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
global_route -end_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco.tcl: $changed cells new, resized or moved, [dict size $touched] nets to route again"

# route the touched nets
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 971 "eco.tcl: the design has unrouted nets after the ECO"
}

# time again
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco.tcl: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
