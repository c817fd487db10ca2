# Legalized global placement for CI

# CI checks supplies, halos and taps on a legal placement, and leaves out the resizing of the placement stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# legalize as the placement stage does
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/3_3_place_legal.odb
