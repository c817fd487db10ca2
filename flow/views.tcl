# Hand-off timing view and abstract

# One corner a session: with both corners loaded, the fast view would take the slow clock-to-output delays.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 981 "views.tcl: give one corner in CORNERS, not '$corner'"
}
load_design 6_final.odb 6_final.sdc

# read the functional constraints as signed off, less the driving cells
set ::clock_tree_built 1
set ::rvc_timing_view 1
read_sdc $::env(RVC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# write_timing_model folds the source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
