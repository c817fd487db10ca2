# Hand-off views

# One corner a session: with both corners loaded, the fast view would take the slow clock-to-output delays.
# The flow's read_liberty.tcl unsets a variable named corner, hence view_corner.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
set view $::env(RVC_VIEW)
if {[llength $view_corner] != 1} {
  utl::error FLW 981 "views.tcl: give one corner in CORNERS, not '$view_corner'"
}
if {$view ni {timing func shift}} {
  utl::error FLW 982 "views.tcl: RVC_VIEW is timing, func or shift, not '$view'"
}

# Read the database without the flow's SDC, because that copy sets driving cells, and no later read_sdc
# takes them off again.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
puts "views.tcl: $view view at $view_corner from $::env(RESULTS_DIR)/6_final.odb"

# read the constraints as signed off
set ::clock_tree_built 1
if {$view eq "timing"} {
  set ::rvc_timing_view 1
  set sdc_file $::env(RVC_SDC)
} elseif {$view eq "func"} {
  set sdc_file $::env(RVC_SDC)
} else {
  set sdc_file $::env(RVC_SHIFT_SDC)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write each mode's constraints with every query resolved, so that the chip team needs no sign-off helper to
# read them, or the timing view of the corner. The script is not sourced inside a procedure, so it has no
# early return.
if {$view ne "timing"} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view.sdc
  puts "views.tcl: wrote $::env(DESIGN_NAME)_$view.sdc from $sdc_file"
} else {
  # write_timing_model folds the source latency into the arcs
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
  puts "views.tcl: wrote $::env(DESIGN_NAME)_$view_corner.lib"
  if {$view_corner eq "WC"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
    puts "views.tcl: wrote $::env(DESIGN_NAME).lef"
  }
}
