# Paignton-RVC build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
VARIANT ?= base
PYTHON ?= python3

FLOW_WORK = build/flow
RESULTS = $(FLOW_WORK)/results/asap7/rvc/$(VARIANT)

# Yosys maps flops to DFFHQx4 and DFFLQx4, which have no scan twin, and the platform overwrites this list unless it is given here.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(FLOW_ARGS)

RTL = $(wildcard rtl/*.sv)
SDC = constraints/rvc_func.sdc
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef

.PHONY: all synth floorplan place global-place cts route final views early model bench check-floorplan check-floorplan-cases tx-skew tx-skew-case port-slack port-slack-case clock-report \
	vt-mix scan-shift reset-xsim tx-edge-proof image signoff ci

all: place

# synthesis
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(RTL) flow/synth_canonicalize.tcl
	$(ORFS) do-yosys-canonicalize do-yosys

# Copy the constraints in, so that an SDC change reloads the netlist without a new synthesis. The flow's copy
# leaves scan_en free, so that placement buffers it and every repair session sees the shift paths.
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(SDC)
	{ echo "set ::rvc_scan_en_free 1"; cat $(SDC); } > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	grep -E "cells$$|Chip area" $(FLOW_WORK)/reports/asap7/rvc/$(VARIANT)/synth_stat.txt

# floorplan, one rule a step
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb flow/pins.tcl flow/scan_swap.tcl
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb flow/macros.tcl
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/lanes.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# placement, global then detailed, each step's database kept in $(RESULTS)
place: $(RESULTS)/3_place.odb

# global placement with scan stitched, legalized without the placement stage's resizing, where CI stops
global-place: $(RESULTS)/3_3_place_legal.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/global_place.tcl flow/post_global_place.tcl flow/scan_stitch.tcl flow/spares.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_3_place_legal.odb: $(RESULTS)/3_3_place_gp.odb flow/ci_legalize.tcl
	$(ORFS) run RUN_SCRIPT=flow/ci_legalize.tcl RUN_LOG_NAME_STEM=3_3_place_legal

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/global_place.tcl flow/post_global_place.tcl flow/scan_stitch.tcl flow/spares.tcl \
		flow/resize.tcl flow/detail_place.tcl
	$(ORFS) do-place

# clock tree, with repair at both corners in its last hook
cts: $(RESULTS)/4_cts.odb

# The tree stage repairs the functional mode at both corners; flow/shift_hold.tcl then repairs hold in shift
# on what captures there.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/pre_cts.tcl flow/post_cts.tcl flow/shift_hold.tcl flow/shift_pins.tcl \
		constraints/rvc_shift.sdc
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

# routing, global then detailed, the timing ECO and filler cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/global_route.tcl
	$(ORFS) do-5_1_grt

# The router's database is kept as 5_2_route_drt.odb, so that the timing ECO starts from it.
$(RESULTS)/5_2_route_drt.odb: $(RESULTS)/5_1_grt.odb flow/detail_route.tcl
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb

# Timing ECO on the router's database, then filler cells. The input's parasitics come from a session of their
# own, because extract_parasitics rewrites the routed wires. Four repair sessions follow, one mode at one
# corner each as sign-off times them (hold at FF first, setup last), and then one routing session for the
# nets of all four, which writes 5_2_route.odb again. The ECO's margins are small, since it times on the
# routed wires.
ECO_MARGINS = ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=3

# A rejected route leaves the router's database.
ECO_ROUTE_REJECTED = cp $(RESULTS)/5_2_route_drt.odb $(RESULTS)/5_2_route.odb

ECO_STEPS = func:BC shift:BC shift:WC func:WC

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route_drt.odb flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/shift_pins.tcl \
		$(SDC) constraints/rvc_shift.sdc
	ECO_INPUT=5_2_route_drt.odb ECO_SPEF=5_2_route_drt.spef \
		$(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract
	input=5_2_route_drt.odb; \
	for step in $(ECO_STEPS); do \
		mode=$${step%:*}; corner=$${step#*:}; \
		ECO_MODE=$$mode ECO_INPUT=$$input ECO_SPEF=5_2_route_drt.spef ECO_OUTPUT=5_2_eco_$${mode}_$$corner.odb \
			$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_$${mode}_$$corner CORNERS=$$corner $(ECO_MARGINS) \
			|| exit 1; \
		input=5_2_eco_$${mode}_$$corner.odb; \
	done
	rm -f $(RESULTS)/5_2_eco_rejected.txt
	ECO_INPUT=5_2_eco_func_WC.odb ECO_OUTPUT=5_2_route.odb \
		$(ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route
	if [ -f $(RESULTS)/5_2_eco_rejected.txt ]; then \
		cat $(RESULTS)/5_2_eco_rejected.txt; \
		$(ECO_ROUTE_REJECTED); \
	fi
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO by Vt swaps on the routed and filled database, one mode at one corner a session: hold at FF,
# setup at SS, and each again after the other's swaps (flow/eco_vt.tcl). A swap keeps the cell's footprint and
# pins, so the step needs no routing and times on the extraction of the routed ECO. Its result replaces
# 5_route.odb, which the final stage reads; 5_3_fillcell.odb stays as the routed ECO left it, so the step
# starts from there when it runs again. From here on the flow loads RVT cells too, which hold repair may take.
VT_LIBS = ASAP7_USE_VT='LVT SLVT RVT'
VT_MARGINS = VT_SETUP_MARGIN=2 VT_HOLD_MARGIN=2
VT_STEPS = func:BC shift:BC func:WC func:BC shift:BC func:WC

$(RESULTS)/5_4_route_vt.odb: $(RESULTS)/5_route.odb flow/eco_vt.tcl flow/eco_extract.tcl flow/shift_pins.tcl \
		$(SDC) constraints/rvc_shift.sdc
	ECO_INPUT=5_3_fillcell.odb ECO_SPEF=5_4_vt_input.spef \
		$(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_vt_extract
	rm -f $(RESULTS)/5_4_vt_swaps.txt
	input=5_3_fillcell.odb; n=0; \
	for step in $(VT_STEPS); do \
		n=$$((n + 1)); mode=$${step%:*}; corner=$${step#*:}; output=5_4_vt_$${n}_$${mode}_$$corner.odb; \
		VT_MODE=$$mode VT_INPUT=$$input VT_OUTPUT=$$output VT_SPEF=5_4_vt_input.spef \
			$(ORFS) $(VT_LIBS) run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_vt_$${n}_$${mode}_$$corner \
			CORNERS=$$corner $(VT_MARGINS) || exit 1; \
		input=$$output; \
	done; \
	cp $(RESULTS)/$$input $(RESULTS)/5_4_route_vt.odb
	cp $(RESULTS)/5_4_route_vt.odb $(RESULTS)/5_route.odb
	touch $(RESULTS)/5_4_route_vt.odb

# final database, report and GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_4_route_vt.odb flow/final_report.tcl
	$(ORFS) $(VT_LIBS) SKIP_REPORT_METRICS=0 do-finish
	$(ORFS) $(VT_LIBS) do-gds

# hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the constraints of both modes
# The Liberty views are written from the functional SDC without its driving cells, one corner a session.
# The kit has one set of extraction rules, so the SS and FF SPEF files hold the same extraction.
VIEWS = build/views

views: final
	$(ORFS) $(VT_LIBS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=6_views_WC CORNERS=WC RVC_VIEW=timing
	$(ORFS) $(VT_LIBS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=6_views_BC CORNERS=BC RVC_VIEW=timing
	$(ORFS) $(VT_LIBS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=6_views_func CORNERS=WC RVC_VIEW=func
	$(ORFS) $(VT_LIBS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=6_views_shift CORNERS=WC RVC_VIEW=shift
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/rvc.gds
	cp $(RESULTS)/rvc.lef $(VIEWS)/rvc.lef
	cp $(RESULTS)/rvc_WC.lib $(VIEWS)/rvc_SS.lib
	cp $(RESULTS)/rvc_BC.lib $(VIEWS)/rvc_FF.lib
	cp $(RESULTS)/6_final.v $(VIEWS)/rvc.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/rvc_SS.spef
	cp $(RESULTS)/6_final.spef $(VIEWS)/rvc_FF.spef
	cp $(RESULTS)/rvc_func.sdc $(RESULTS)/rvc_shift.sdc $(VIEWS)/
	@echo "views: wrote these from $(RESULTS)/6_final.odb"
	@printf "  %-16s %s\n" \
		rvc.gds "GDS of the block, SRAM macros as empty cells of their LEF size" \
		rvc.lef "abstract LEF, pins and obstructions on M1 to M9" \
		rvc_SS.lib "Liberty, func at SS 0.63 V 100 C, no driving cells" \
		rvc_FF.lib "Liberty, func at FF 0.77 V 0 C, no driving cells" \
		rvc.v "final netlist, scan stitched" \
		rvc_SS.spef "SPEF for SS, the same extraction as FF: the kit has one set of rules" \
		rvc_FF.spef "SPEF for FF" \
		rvc_func.sdc "SDC of func, queries resolved" \
		rvc_shift.sdc "SDC of shift, queries resolved"
	@ls -l $(VIEWS)

# checks on the placed design, which never start a flow run
PLACED ?= $(RESULTS)/3_place.odb

early:
	signoff run signoff/rvc.toml --early $(PLACED)

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --odb $(PLACED) --config flow/config.mk

# The check must fail on a bad settings file and on a missing database.
check-floorplan-cases:
	! $(PYTHON) scripts/check_floorplan.py --odb $(PLACED) --config tests/cases/floorplan_bad.mk
	! $(PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/missing.odb --config flow/config.mk

# own checks on the final database, one corner a session
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_SPEF = $(RESULTS)/6_final.spef

REPORTS = build/reports

# The lane table of each corner goes to $(REPORTS)/tx_skew_WC.csv and tx_skew_BC.csv. Both corners run even
# when the first fails.
tx-skew:
	mkdir -p $(REPORTS)
	status=0; \
	for corner in WC BC; do \
		ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) CORNER=$$corner REPORT_DIR=$(REPORTS) \
			openroad -no_init -exit -no_splash scripts/tx_skew.tcl 2>&1 | tee $(REPORTS)/tx_skew_$$corner.log; \
		grep -q "^tx_skew: PASS" $(REPORTS)/tx_skew_$$corner.log || status=1; \
	done; \
	exit $$status

# The script must fail on parasitics that leave the lane nets unannotated.
tx-skew-case:
	mkdir -p $(REPORTS)
	ODB=$(FINAL_ODB) SPEF=tests/cases/tx_skew_clock_only.spef CORNER=WC REPORT_DIR=$(REPORTS)/case \
		openroad -no_init -exit -no_splash scripts/tx_skew.tcl 2>&1 | tee $(REPORTS)/tx_skew_case.log; \
	grep -q "^tx_skew: FAIL, .* lane nets have no parasitics" $(REPORTS)/tx_skew_case.log

# Setup and hold at every output port outside the TX lanes, in both modes at SS, TT and FF. Every session
# runs even when an earlier one fails.
port-slack:
	mkdir -p $(REPORTS)
	status=0; \
	for mode in func shift; do \
		for corner in SS TT FF; do \
			ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) MODE=$$mode CORNER=$$corner \
				openroad -no_init -exit -no_splash scripts/port_slack.tcl 2>&1 | tee $(REPORTS)/port_slack_$${mode}_$$corner.log; \
			grep -q "^port_slack: PASS" $(REPORTS)/port_slack_$${mode}_$$corner.log || status=1; \
		done; \
	done; \
	exit $$status

# The check must fail on a late ret_valid.
port-slack-case:
	mkdir -p $(REPORTS)
	ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) MODE=func CORNER=SS EXTRA_SDC=tests/cases/port_slack_late.sdc \
		openroad -no_init -exit -no_splash scripts/port_slack.tcl 2>&1 | tee $(REPORTS)/port_slack_case.log; \
	grep -q "^port_slack: FAIL, func at SS" $(REPORTS)/port_slack_case.log

clock-report:
	ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) CORNER=WC openroad -no_init -exit -no_splash scripts/clock_report.tcl
	ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) CORNER=BC openroad -no_init -exit -no_splash scripts/clock_report.tcl

vt-mix:
	openroad -python -no_splash -exit scripts/vt_mix.py --odb $(FINAL_ODB)

SCAN_CHAINS = $(FLOW_WORK)/reports/asap7/rvc/$(VARIANT)/scan_chains.rpt

scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py --odb $(FINAL_ODB) --chains $(SCAN_CHAINS)

reset-xsim:
	scripts/reset_xsim.sh

# The TX lane multicycle and false paths rest on this proof. It must pass on the RTL, reach its covers and
# fail on the broken lane in tests/cases, and sby returns nonzero on any other outcome, a time-out included.
PROOF_WORK = build/proof

tx-edge-proof:
	FLOW_HOME=$(FLOW_HOME) sby -f -d $(PROOF_WORK)/tx_lane_edge_rtl tests/tx_lane_edge.sby rtl
	FLOW_HOME=$(FLOW_HOME) sby -f -d $(PROOF_WORK)/tx_lane_edge_reach tests/tx_lane_edge.sby reach
	FLOW_HOME=$(FLOW_HOME) sby -f -d $(PROOF_WORK)/tx_lane_edge_fall_on_rise tests/tx_lane_edge.sby fall_on_rise

# picture of the routed design, in two steps: the database is read in OpenROAD's Python, and the picture
# drawn in KLayout's
PYTHON_EXE ?= python3
IMAGE_NAME = routed
IMAGE_JSON = $(FLOW_WORK)/$(IMAGE_NAME).json

image:
	IMAGE_STAGE=dump ODB=$(RESULTS)/6_final.odb IMAGE_JSON=$(IMAGE_JSON) openroad -python -no_splash -exit flow/image.py
	IMAGE_JSON=$(IMAGE_JSON) IMAGE_PNG=$(FLOW_WORK)/$(IMAGE_NAME).png $(PYTHON_EXE) flow/image.py

# model and bench
model:
	model/run.sh

bench:
	signoff run signoff/rvc.toml --only lock,design,bench --out build/signoff-bench

# Sign-off runs on the final database, with the project's own scripts beside it and their output in one log
# printed at the end. Every check runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_ARGS=--record writes runs/signoff.csv from the run, for a layout whose figures have moved.
SIGNOFF_ARGS ?=

signoff: final
	mkdir -p build
	status=0; \
	( $(MAKE) -k -j 6 tx-skew port-slack clock-report vt-mix scan-shift reset-xsim > build/signoff_scripts.log 2>&1 ) & scripts=$$!; \
	signoff run signoff/rvc.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	wait $$scripts || status=1; \
	echo "signoff: scripts on the final database"; \
	cat build/signoff_scripts.log; \
	exit $$status

# continuous integration: every step runs, and the target fails if any did
ci:
	scripts/ci.sh
