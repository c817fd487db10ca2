# Paignton-RVC scan shift mode

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk_core, the only clock in shift
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg_out
# The register clock mux passes clk_core to the fabric in shift, so the port carries clk_core itself.
create_generated_clock -name clk_cfg_out -source [get_ports clk_core] -divide_by 1 [get_ports clk_cfg_out]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg_out]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg_out]

# propagate once the tree exists
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Select clk_core on every clock mux and hold the synchronized resets inactive, which is how the shift mode is defined.
set_case_analysis 1 [get_ports scan_mode]
# Shift every chain, so that the scan inputs of the flops are the timed paths.
# The flow's shift sessions set rvc_scan_en_free: OpenSTA passes no clock edge through a clock gate whose SE
# is held at 1, so with scan_en held they leave every register behind a clock gate untimed in this mode, and
# the links launched from those registers unrepaired. Sign-off times them either way.
if {!([info exists ::rvc_scan_en_free] && $::rvc_scan_en_free)} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  set views [get_lib_cells -quiet */$macro]
  if {[llength $views]} {
    set_timing_derate -cell_delay -early 0.90 $views
    set_timing_derate -cell_delay -late 1.10 $views
  }
}

# scan ports
set core_outside [at_mean_arrival clk_core]
set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$core_outside -max 3000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 3000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# functional ports, driven and strobed by the tester on clk_core like the scan ports
set reset_inputs [get_ports {rst_core_n rst_cfg_n rst_rx0_n rst_rx1_n}]
set held [concat $scan_inputs $scan_outputs $reset_inputs [get_ports {clk_core clk_cfg_out}]]
set other_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $held $port] < 0} {
    lappend other_inputs $port
  }
}
set other_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $held $port] < 0} {
    lappend other_outputs $port
  }
}
set_input_delay {*}$core_outside -max 3000 $other_inputs
# The tester changes the functional inputs from 1 ns after the clk_core edge. With 0, the RX capture flops,
# which take clk_core through their clock mux and group tree, missed hold by up to 131 ps on inputs that no
# flop captures in shift.
set_input_delay {*}$core_outside -min 1000 $other_inputs
set_output_delay {*}$core_outside -max 3000 $other_outputs
set_output_delay {*}$core_outside -min 0 $other_outputs

# asynchronous resets
# Bound the reset inputs, which are asynchronous and reach only their synchronizers.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# The synchronizers resolve the reset release, so the inputs have no hold check.
set_false_path -hold -from $reset_inputs
