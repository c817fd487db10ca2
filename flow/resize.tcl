# Setup repair before detailed placement

# buffer the scan mode select
# scan_mode is a constant in both modes' constraints, so repair_design leaves its net alone, yet it runs from
# the south edge to every clock mux and reset gate. Lift the case analysis for one repair_design, so that the
# net gets buffers for its slew, then hold it again.
unset_case_analysis [get_ports scan_mode]
repair_design -verbose
set_case_analysis 0 [get_ports scan_mode]

# Repair setup on the placed netlist, so that the high-fanout controls (resets, link state, allocation) get buffer trees
# sized for timing; repair_design alone strings them through chains of slew buffers.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 20 -verbose
report_worst_slack -max
report_tns
