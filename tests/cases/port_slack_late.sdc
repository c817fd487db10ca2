# A ret_valid budget that no layout meets, for scripts/port_slack.tcl to fail on
set_output_delay -clock clk_core -max 990 [get_ports ret_valid]
