# TOP_WORK names another build folder for the top (a test run); sign-off
# reads build/flow/meq_top.
TOP_WORK ?= build/flow/meq_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/meq_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/meq_top/base
TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
TOP_CONFIG = flow/meq_top/config.mk
TOP_CONSTRAINTS = constraints/meq_top.flow.sdc constraints/meq_top.func.sdc $(SIGNOFF_SDC_HELPER)

# the top's sources, as its configuration reads them, less the lane
ifneq ($(wildcard designs/meq_top.json),)
TOP_RTL := $(filter-out rtl/meq_lane.sv,$(shell $(PYTHON_EXE) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/meq_top.json))
else
TOP_RTL := $(filter-out rtl/meq_lane.sv,$(wildcard rtl/*.sv))
endif

# The top is built on a copy of the lane's views, so that a lane run that
# writes new views meanwhile cannot mix two lane sizes in one top database.
# TOP_LANE_ABSTRACT names another folder of lane views. The copies are made by
# two stages, so the top's synthesis needs only the LEF and the Liberty views
# (CI builds it on the placed lane's), and the clock tree, global route and
# GDS the routed lane's insertion delays and layout.
TOP_LANE_ABSTRACT ?= $(LANE_RESULTS)
TOP_LANE = $(TOP_WORK)/lane
TOP_LANE_VIEWS = $(TOP_LANE)/meq_lane.lef $(TOP_LANE)/meq_lane_slow.lib $(TOP_LANE)/meq_lane_fast.lib
TOP_LANE_INSERTION = $(TOP_LANE)/meq_lane_slow.insertion $(TOP_LANE)/meq_lane_fast.insertion
TOP_LANE_GDS = $(TOP_LANE)/6_final.gds

$(TOP_RESULTS)/top-lane-views.stamp: FORCE
	+$(STAGE) $@ --inputs $(patsubst $(TOP_LANE)/%,$(TOP_LANE_ABSTRACT)/%,$(TOP_LANE_VIEWS)) \
	  --outputs $(TOP_LANE_VIEWS) \
	  -- 'mkdir -p $(TOP_LANE) && cp $(patsubst $(TOP_LANE)/%,$(TOP_LANE_ABSTRACT)/%,$(TOP_LANE_VIEWS)) $(TOP_LANE)/'

# the lane's mean insertion delay per clock, written by its route report, for
# the top's clock balance, and its layout, merged into the top's GDS
$(TOP_RESULTS)/top-lane-layout.stamp: FORCE
	+$(STAGE) $@ --inputs $(patsubst $(TOP_LANE)/%,$(TOP_LANE_ABSTRACT)/%,$(TOP_LANE_INSERTION) $(TOP_LANE_GDS)) \
	  --outputs $(TOP_LANE_INSERTION) $(TOP_LANE_GDS) \
	  -- 'mkdir -p $(TOP_LANE) && \
	    cp $(patsubst $(TOP_LANE)/%,$(TOP_LANE_ABSTRACT)/%,$(TOP_LANE_INSERTION) $(TOP_LANE_GDS)) $(TOP_LANE)/'

TOP = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) LANE_LEF=$(TOP_LANE)/meq_lane.lef \
  LANE_SLOW_LIB=$(TOP_LANE)/meq_lane_slow.lib LANE_FAST_LIB=$(TOP_LANE)/meq_lane_fast.lib LANE_GDS=$(TOP_LANE_GDS) \
  LANE_INSERTION_SLOW=$(abspath $(TOP_LANE))/meq_lane_slow.insertion \
  LANE_INSERTION_FAST=$(abspath $(TOP_LANE))/meq_lane_fast.insertion

.PHONY: top-synth top-floorplan top-place top-place-timing top-check-floorplan top-bumps top-congestion \
  top-picture

top-synth: $(TOP_RESULTS)/top-synth.stamp
top-floorplan: $(TOP_RESULTS)/top-floorplan.stamp
top-place: $(TOP_RESULTS)/top-place.stamp

# ORFS's do- targets, as for the lane (Makefile)
$(TOP_RESULTS)/top-synth.stamp: $(TOP_RESULTS)/top-lane-views.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(NUM_CORES) \
	  --inputs $(TOP_CONFIG) $(wildcard designs/meq_top.json) $(TOP_RTL) $(TOP_CONSTRAINTS) $(TOP_LANE_VIEWS) \
	  --outputs $(addprefix $(TOP_RESULTS)/,1_2_yosys.v 1_synth.odb 1_synth.sdc) \
	  -- 'rm -f $(TOP_RESULTS)/clock_period.txt && $(TOP) do-yosys-canonicalize do-yosys do-1_synth'

$(TOP_RESULTS)/top-floorplan.stamp: $(TOP_RESULTS)/top-synth.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(NUM_CORES) \
	  --inputs $(TOP_CONFIG) $(addprefix $(TOP_RESULTS)/,1_synth.odb 1_synth.sdc) $(TOP_LANE_VIEWS) \
	    flow/meq_top/floorplan.tcl flow/meq_top/outline.tcl flow/meq_top/pins.tcl flow/common/scan_swap.tcl \
	    flow/common/scan_cells.tcl flow/meq_top/taps.tcl flow/meq_top/pdn.tcl flow/meq_top/pdn_trim.tcl \
	    flow/meq_top/supply_cleanup.tcl \
	  --outputs $(addprefix $(TOP_RESULTS)/,2_floorplan.odb 2_floorplan.sdc) \
	  -- '$(TOP) do-floorplan'

$(TOP_RESULTS)/top-place.stamp: $(TOP_RESULTS)/top-floorplan.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(NUM_CORES) \
	  --inputs $(TOP_CONFIG) $(addprefix $(TOP_RESULTS)/,2_floorplan.odb 2_floorplan.sdc) $(TOP_LANE_VIEWS) \
	    flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl \
	  --outputs $(addprefix $(TOP_RESULTS)/,3_place.odb 3_place.sdc) \
	  -- '$(TOP) do-place'

# slack per clock pair and worst paths at placement, slow corner, ideal clocks
top-place-timing:
	for mode in func shift; do \
	  $(TOP) run RUN_SCRIPT=flow/common/place_timing.tcl RUN_LOG_NAME_STEM=place_timing_$$mode \
	    TIMING_ODB=3_place.odb TIMING_SDC=constraints/meq_top.$$mode.sdc TIMING_MODE=$$mode || exit 1; \
	done

# channel widths, lane row and macro orientations, from the database
top-check-floorplan:
	FLOORPLAN_ODB=$(TOP_ODB) openroad -no_init -exit flow/meq_top/check_floorplan.tcl

# power feed points under the modeled bumps, written into the sign-off
# configuration's power section (signoff/meq_top.power.toml)
top-bumps:
	BUMPS_ODB=$(TOP_ODB) BUMPS_TOML=signoff/meq_top.power.toml openroad -no_init -exit flow/meq_top/bumps.tcl

# global routing overflow by layer on the placed database
top-congestion:
	$(TOP) run RUN_SCRIPT=flow/meq_top/congestion.tcl RUN_LOG_NAME_STEM=congestion CONGESTION_ODB=3_place.odb

# picture of the placed top, cells coloured by unit
top-picture:
	$(TOP) run RUN_SCRIPT=flow/common/layout_picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_ODB=3_place.odb PICTURE_CSV=$(abspath $(TOP_REPORTS))/picture.csv
	$(PYTHON_EXE) flow/common/layout_picture.py $(TOP_REPORTS)/picture.csv $(TOP_REPORTS)/top_place.png 1400

# Clock tree, global route, detailed route and GDS, each stage from the
# database of the one before, on ROUTE_CORES threads.
TOP_ROUTE = $(TOP) NUM_CORES=$(ROUTE_CORES)

.PHONY: top-cts top-grt top-route top-final top-route-report top-final-picture top-eco

top-cts: $(TOP_RESULTS)/top-cts.stamp
top-grt: $(TOP_RESULTS)/top-grt.stamp
top-route: $(TOP_RESULTS)/top-route.stamp
top-final: $(TOP_RESULTS)/top-final.stamp
top-eco: $(TOP_RESULTS)/top-eco.stamp

# The tree and setup repair with both corners, then hold repair with one
# corner a session, fast first. The pre-hook places the broadcast buses'
# repeaters from bus_repeaters.tcl where that file exists.
$(TOP_RESULTS)/top-cts.stamp: $(TOP_RESULTS)/top-place.stamp $(TOP_RESULTS)/top-lane-layout.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(ROUTE_CORES) \
	  --inputs $(TOP_CONFIG) $(addprefix $(TOP_RESULTS)/,3_place.odb 3_place.sdc) $(TOP_LANE_VIEWS) \
	    $(TOP_LANE_INSERTION) $(TOP_CONSTRAINTS) flow/meq_top/clock_trunks.tcl flow/meq_top/outline.tcl \
	    $(wildcard flow/meq_top/bus_repeaters.tcl) flow/meq_top/cts.tcl flow/common/clock_tools.tcl \
	    flow/common/clock_latency.tcl flow/common/clock_hold.tcl flow/common/hold_repair.tcl \
	  --outputs $(addprefix $(TOP_RESULTS)/,4_cts.odb 4_cts.sdc) \
	  -- '$(TOP_ROUTE) do-4_1_cts && \
	    $(TOP_ROUTE) run RUN_SCRIPT=flow/common/hold_repair.tcl RUN_LOG_NAME_STEM=4_2_hold_fast CORNERS=fast \
	      HOLD_IN=4_1_cts.odb HOLD_OUT=4_2_hold_fast.odb HOLD_SDC=constraints/meq_top.flow.sdc && \
	    $(TOP_ROUTE) run RUN_SCRIPT=flow/common/hold_repair.tcl RUN_LOG_NAME_STEM=4_3_hold_slow CORNERS=slow \
	      HOLD_IN=4_2_hold_fast.odb HOLD_OUT=4_3_hold_slow.odb HOLD_SDC=constraints/meq_top.flow.sdc && \
	    cp $(TOP_RESULTS)/4_3_hold_slow.odb $(TOP_RESULTS)/4_cts.odb'

# global route (the clock nets first), the clock balance made again on its
# parasitics in a session of its own, then hold repair on them with one
# corner a session, fast first, and setup with the slow one
$(TOP_RESULTS)/top-grt.stamp: $(TOP_RESULTS)/top-cts.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(ROUTE_CORES) \
	  --inputs $(TOP_CONFIG) $(addprefix $(TOP_RESULTS)/,4_cts.odb 4_cts.sdc) $(TOP_LANE_VIEWS) \
	    $(TOP_LANE_INSERTION) $(TOP_CONSTRAINTS) flow/common/port_buffers.tcl flow/meq_top/global_route.tcl \
	    flow/meq_top/clock_routes.tcl flow/meq_top/clock_balance_session.tcl flow/meq_top/clock_balance_grt.tcl \
	    flow/meq_top/hold_repair_grt.tcl flow/common/clock_tools.tcl flow/common/clock_latency.tcl \
	    flow/common/clock_hold.tcl constraints/meq_lane.clock_budget.tcl \
	  --outputs $(addprefix $(TOP_RESULTS)/,5_1_grt.odb 5_1_grt.sdc) \
	  -- '$(TOP_ROUTE) do-grt && \
	    cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_stage.odb && \
	    $(TOP_ROUTE) run RUN_SCRIPT=flow/meq_top/clock_balance_session.tcl RUN_LOG_NAME_STEM=5_1_balance \
	      BALANCE_IN=5_1_grt_stage.odb BALANCE_OUT=5_1_grt_balanced.odb && \
	    $(TOP_ROUTE) run RUN_SCRIPT=flow/meq_top/hold_repair_grt.tcl RUN_LOG_NAME_STEM=5_1_hold_fast CORNERS=fast \
	      HOLD_IN=5_1_grt_balanced.odb HOLD_OUT=5_1_grt_hold_fast.odb HOLD_SDC=constraints/meq_top.flow.sdc && \
	    $(TOP_ROUTE) run RUN_SCRIPT=flow/meq_top/hold_repair_grt.tcl RUN_LOG_NAME_STEM=5_1_hold_slow CORNERS=slow \
	      HOLD_SETUP=1 HOLD_IN=5_1_grt_hold_fast.odb HOLD_OUT=5_1_grt_hold_slow.odb \
	      HOLD_SDC=constraints/meq_top.flow.sdc && \
	    cp $(TOP_RESULTS)/5_1_grt_hold_slow.odb $(TOP_RESULTS)/5_1_grt.odb'

$(TOP_RESULTS)/top-route.stamp: $(TOP_RESULTS)/top-grt.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(ROUTE_CORES) \
	  --inputs $(TOP_CONFIG) $(addprefix $(TOP_RESULTS)/,5_1_grt.odb 5_1_grt.sdc) $(TOP_LANE_VIEWS) \
	  --outputs $(addprefix $(TOP_RESULTS)/,5_route.odb 5_route.sdc) \
	  -- '$(TOP_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc'

# The final stage keeps the routed database and its parasitics as
# 6_1_fill_route.odb and 6_final_route.spef: the ECO stage starts from them
# and writes 6_1_fill.odb and the 6_final files again.
TOP_FINAL_HOOKS = flow/meq_top/final_report.tcl flow/meq_top/layer_rc.tcl flow/meq_top/outline.tcl \
  flow/meq_top/supply_cleanup.tcl

$(TOP_RESULTS)/top-final.stamp: $(TOP_RESULTS)/top-route.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(ROUTE_CORES) \
	  --inputs $(TOP_CONFIG) $(addprefix $(TOP_RESULTS)/,5_route.odb 5_route.sdc) $(TOP_LANE_VIEWS) \
	    $(TOP_LANE_GDS) $(TOP_FINAL_HOOKS) \
	  --outputs $(addprefix $(TOP_RESULTS)/,6_1_fill_route.odb 6_final_route.spef 6_final.sdc) \
	  -- '$(TOP_ROUTE) do-finish do-gds && \
	    cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_route.odb && \
	    cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final_route.spef'

# picture of the routed top, cells coloured by unit
top-final-picture: $(TOP_RESULTS)/6_final.gds
	$(TOP) run RUN_SCRIPT=flow/common/layout_picture.tcl RUN_LOG_NAME_STEM=picture_final \
	  PICTURE_ODB=6_final.odb PICTURE_CSV=$(abspath $(TOP_REPORTS))/picture_final.csv
	$(PYTHON_EXE) flow/common/layout_picture.py $(TOP_REPORTS)/picture_final.csv $(TOP_REPORTS)/top_final.png 1400

# Timing ECO on the routed top (flow/meq_top/eco.tcl by way of
# flow/meq_top/eco_top.tcl, which destroys every signal wire ahead of the
# detailed route), one corner and one
# mode a session, in the order of ECO_SESSIONS (corner:mode), each from the
# database of the one before. It starts from the routed database
# (6_1_fill_route.odb), writes 6_1_fill.odb, and the final report and GDS
# follow again; sign-off reads the 6_final files it leaves. A func session
# reads the flow's constraints, a shift session sign-off's shift constraints,
# whose port budgets count from scan_clk's mean arrival: the flow's other
# stages repair hold in the functional mode only. The parasitics are the
# flow's own extraction of the routed database (6_final_route.spef) for every
# corner, since ASAP7 has one set of extraction rules, unless ECO_SPEF_DIR
# names a folder of CORNER.spef files (SS.spef, FF.spef, as a signoff run's
# parasitics folder holds them; a signoff run empties its folder, so copy them
# elsewhere first). Every ECO_ variable (eco.tcl reads ECO_EDITS,
# ECO_MAX_WIRE, ECO_REPAIR_DESIGN, ECO_SETUP, ECO_SETUP_MARGIN and
# ECO_DRT_END_ITERATION from the environment) is part of the stage's stamp.
# Slew, capacitance and fanout are repaired in every session (the slow one
# binds), setup in the slow one with ECO_SETUP_MARGIN ps to spare (the flow's
# extraction read setup 9.9 ps better than sign-off's after the first ECO,
# runs/signoff_top_4), hold in each, and only the last session routes:
# detailed routing reroutes the whole top from its guides. The final report
# extracts the result, and a check of each session's corner and mode
# (flow/meq_top/eco_check.tcl) reads that extraction: if hold, or setup in the
# slow one, is short of ECO_CHECK_MARGIN ps or an electrical limit is broken
# anywhere, a second round of the sessions runs on that extraction, and the
# report and GDS follow again (a repair's estimate of its new nets can be off
# by more than its margin: the first ECO read +15.0 ps of hold at two SRAM
# pins where sign-off read -3.6 after routing, runs/signoff_top_4).
ECO_SPEF_DIR ?=
ECO_SESSIONS ?= slow:func fast:func fast:shift
ECO_REPAIR_DESIGN ?= 1
ECO_SETUP_MARGIN ?= 15
ECO_EDITS ?=
ECO_CHECK_MARGIN ?= 5
ECO_CORNERS = $(sort $(foreach session,$(ECO_SESSIONS),$(firstword $(subst :, ,$(session)))))
TOP_ECO_SPEF = $(if $(ECO_SPEF_DIR),$(foreach corner,$(ECO_CORNERS),$(ECO_SPEF_DIR)/$(if $(filter fast,$(corner)),FF,SS).spef),$(TOP_RESULTS)/6_final_route.spef)
TOP_ECO_SPEF_OF_CORNER = $(if $(ECO_SPEF_DIR),$(abspath $(ECO_SPEF_DIR))/$$(echo $$corner | sed "s/fast/FF/; s/slow/SS/").spef,$(abspath $(TOP_RESULTS))/6_final_route.spef)

$(TOP_RESULTS)/top-eco.stamp: $(TOP_RESULTS)/top-final.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(ROUTE_CORES) \
	    $(foreach name,$(sort $(filter ECO_%,$(.VARIABLES))),'$(name)=$($(name))') \
	  --inputs $(TOP_CONFIG) $(addprefix $(TOP_RESULTS)/,6_1_fill_route.odb 6_final.sdc) $(TOP_ECO_SPEF) \
	    $(TOP_LANE_VIEWS) $(TOP_LANE_GDS) $(TOP_CONSTRAINTS) flow/meq_top/eco_top.tcl flow/meq_top/eco.tcl \
	    flow/common/clock_hold.tcl \
	    flow/meq_top/eco_check.tcl $(TOP_FINAL_HOOKS) $(ECO_EDITS) constraints/meq_top.shift.sdc \
	  --outputs $(addprefix $(TOP_RESULTS)/,6_1_fill.odb 6_final.odb 6_final.gds 6_final.v 6_final.spef) \
	  -- 'round() { \
	    stem=$$1; again=$$2; \
	    for session in $(ECO_SESSIONS); do \
	      corner=$${session%%:*}; mode=$${session##*:}; \
	      spef=$(TOP_ECO_SPEF_OF_CORNER); \
	      edits=$$(test $$session = $(firstword $(ECO_SESSIONS)) && echo "$(ECO_EDITS)"); \
	      if [ -n "$$again" ]; then spef=$(abspath $(TOP_RESULTS))/6_final.spef; edits=; fi; \
	      rm -f $(TOP_RESULTS)/6_1_eco_out.odb; \
	      $(TOP_ROUTE) run RUN_SCRIPT=flow/meq_top/eco_top.tcl RUN_LOG_NAME_STEM=$${stem}_$${corner}_$$mode CORNERS=$$corner \
	        ECO_IN=6_1_eco_in.odb ECO_OUT=6_1_eco_out.odb ECO_SPEF=$$spef \
	        ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) ECO_SETUP=$$(test $$session = slow:func && echo 1 || echo 0) \
	        ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_EDITS=$$edits \
	        ECO_ROUTE=$$(test $$session = $(lastword $(ECO_SESSIONS)) && echo 1 || echo 0) \
	        ECO_SDC=$$(test $$mode = shift && echo constraints/meq_top.shift.sdc || echo constraints/meq_top.flow.sdc) || return 1; \
	      test -f $(TOP_RESULTS)/6_1_eco_out.odb || return 1; \
	      mv $(TOP_RESULTS)/6_1_eco_out.odb $(TOP_RESULTS)/6_1_eco_in.odb; \
	    done; }; \
	    cp $(TOP_RESULTS)/6_1_fill_route.odb $(TOP_RESULTS)/6_1_eco_in.odb && \
	    round 6_eco "" && \
	    cp $(TOP_RESULTS)/6_1_eco_in.odb $(TOP_RESULTS)/6_1_fill.odb && \
	    $(TOP_ROUTE) do-6_report do-gds || exit 1; \
	    short=0; \
	    for session in $(ECO_SESSIONS); do \
	      corner=$${session%%:*}; mode=$${session##*:}; \
	      out=$(abspath $(TOP_RESULTS))/6_eco_check_$${corner}_$$mode.txt; rm -f $$out; \
	      $(TOP_ROUTE) run RUN_SCRIPT=flow/meq_top/eco_check.tcl RUN_LOG_NAME_STEM=6_eco_check_$${corner}_$$mode \
	        CORNERS=$$corner ECO_IN=6_1_fill.odb ECO_SPEF=$(abspath $(TOP_RESULTS))/6_final.spef \
	        ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) ECO_SETUP=$$(test $$session = slow:func && echo 1 || echo 0) \
	        ECO_CHECK_MARGIN=$(ECO_CHECK_MARGIN) ECO_CHECK_OUT=$$out \
	        ECO_SDC=$$(test $$mode = shift && echo constraints/meq_top.shift.sdc || echo constraints/meq_top.flow.sdc) || exit 1; \
	      echo "top-eco: check $$session: $$(cat $$out)"; \
	      test "$$(cat $$out)" = none || short=1; \
	    done; \
	    if [ $$short = 1 ]; then \
	      cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_eco_in.odb && \
	      round 6_eco_again again && \
	      cp $(TOP_RESULTS)/6_1_eco_in.odb $(TOP_RESULTS)/6_1_fill.odb && \
	      $(TOP_ROUTE) do-6_report do-gds; \
	    else echo "top-eco: nothing short of $(ECO_CHECK_MARGIN) ps after the first round"; fi'
