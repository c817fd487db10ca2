# Paignton-RVC flow settings

export DESIGN_NAME = rvc
export DESIGN_NICKNAME = rvc
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
KIT_DIR = $(FLOW_HOME)/platforms/asap7

# synthesis
export VERILOG_FILES ?= rtl/rvc_pkg.sv $(filter-out rtl/rvc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/rvc_func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)synth_canonicalize.tcl

# macros, typical views only
MACROS = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners for repair
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The stage reports take about five minutes each here, so only the final stage writes them; the Makefile
# turns them back on there.
export SKIP_REPORT_METRICS ?= 1

# floorplan
# The outline was fixed at RTL freeze from 54% starting utilization of 18,434 um2 at 1.5 times as tall as
# wide, and later RTL keeps it.
export DIE_AREA = 0 0 155.683 231.525
export CORE_AREA = 2.052 2.160 153.630 229.500
export FOOTPRINT_TCL = $(FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)lanes.tcl

# placement
export PLACE_DENSITY = 0.62
# Timing-driven global placement stops in OpenSTA on this design (RequiredCmp::requiredsSave out of range, in the
# rebuffering of its second pass), so the placer runs on wire length and routability alone.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)detail_place.tcl

# repair and clock tree
# CTS_ARGS replaces the flow's own tree options, so they are repeated here. The tree's non-default rule is
# assigned by post_cts.tcl after repair, because repair_timing can stop on the tree builder's own (ODB-0445).
export PRE_CTS_TCL = $(FLOW_DIR)pre_cts.tcl
# The tree builder's latency balancing treats the clock gates like macros and strings up to 15 delay buffers
# in front of them. -no_insertion_delay stops that, and post_cts.tcl balances the gated branches instead.
# Clusters of 30 sinks within 60 um and a BUFx24 root took one level out of the register tree (15 ps), but
# left 49 leaf pins at 68.6 ps of slew at TT in run 4 (limit 60), so a cluster spans 50 um at most. The tree's
# buffers are SLVT: in LVT the tree had 354.5 ps of insertion at SS (limit 350).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -apply_ndr none \
	-no_insertion_delay -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 30 -sink_clustering_max_diameter 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl
export RVC_SDC = $(SDC_FILE)
export RVC_SHIFT_SDC = constraints/rvc_shift.sdc
# Margins in ps. Run 5 repaired hold to 10 ps and setup to 0 at both corners, and sign-off then read hold at
# -17.2 ps in func at FF (scan inputs) and setup at -13.8 ps at SS, after +0.03 ps at global route.
# The hold margin covers what an endpoint's hold slack at FF loses from one stage to the next, measured on
# run 18 over the endpoints within 40 ps of a miss. 99% of them lost at most 8.0 ps (func) and 9.4 ps (shift)
# from the tree to global routing, and 10.3 and 8.7 ps from global routing to the router's database, with
# medians between -0.8 and +1.0 ps. 11 ps therefore leaves about 1% of them to the next stage's repair and to
# the routed ECO (runs/hold_buffers.rst).
export HOLD_SLACK_MARGIN = 11
export SETUP_SLACK_MARGIN = 20
# Hold repair alone may use the delay cells, which the platform's *xp* bars.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# Slews are repaired to 80% of the limit, since routed wires behind small inverters read up to 18% over
# the placement estimate.
export SLEW_MARGIN = 20
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)detail_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_report.tcl
