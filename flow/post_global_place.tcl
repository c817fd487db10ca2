# After global placement

# Stitch the scan chains first, so that no spare flop joins one.
set hook_dir [file dirname [info script]]
source $hook_dir/scan_stitch.tcl
source $hook_dir/spares.tcl
