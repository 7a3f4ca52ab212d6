TOP_WORK = build/flow/meq_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/meq_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/meq_top/base
TOP_ODB ?= $(TOP_RESULTS)/3_place.odb

# The top is built on a copy of the lane's abstract, so that a lane run that
# writes new views meanwhile cannot mix two lane sizes in one top database.
# TOP_LANE_ABSTRACT names another folder of lane views.
TOP_LANE_ABSTRACT ?= $(LANE_RESULTS)
TOP_LANE = $(TOP_WORK)/lane
TOP_LANE_FILES = $(TOP_LANE)/meq_lane.lef $(TOP_LANE)/meq_lane_slow.lib $(TOP_LANE)/meq_lane_fast.lib \
  $(TOP_LANE)/6_final.gds

$(TOP_LANE)/%: $(TOP_LANE_ABSTRACT)/%
	mkdir -p $(TOP_LANE)
	cp $< $@

# the lane's mean insertion delay per clock, written by its route report,
# for the top's clock balance
TOP_LANE_INSERTION = $(TOP_LANE)/meq_lane_slow.insertion $(TOP_LANE)/meq_lane_fast.insertion

TOP = $(ORFS) DESIGN_CONFIG=flow/meq_top/config.mk WORK_HOME=$(TOP_WORK) LANE_LEF=$(TOP_LANE)/meq_lane.lef \
  LANE_SLOW_LIB=$(TOP_LANE)/meq_lane_slow.lib LANE_FAST_LIB=$(TOP_LANE)/meq_lane_fast.lib LANE_GDS=$(TOP_LANE)/6_final.gds \
  LANE_INSERTION_SLOW=$(abspath $(TOP_LANE))/meq_lane_slow.insertion \
  LANE_INSERTION_FAST=$(abspath $(TOP_LANE))/meq_lane_fast.insertion

.PHONY: top-synth top-floorplan top-place top-place-timing top-check-floorplan top-bumps top-congestion \
  top-picture

top-synth: $(TOP_LANE_FILES)
	$(TOP) synth

top-floorplan: $(TOP_LANE_FILES)
	$(TOP) floorplan

top-place: $(TOP_LANE_FILES)
	$(TOP) place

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
# database of the one before, on eight threads.
TOP_ROUTE = $(TOP) NUM_CORES=8

.PHONY: top-cts top-grt top-route top-final top-route-report top-final-picture

top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/3_place.odb:
	$(MAKE) top-place

# the tree and setup repair with both corners, then hold repair with one
# corner a session, fast first
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_LANE_INSERTION) flow/meq_top/clock_trunks.tcl \
  flow/meq_top/cts.tcl flow/common/clock_tools.tcl flow/common/clock_latency.tcl flow/common/clock_hold.tcl \
  flow/common/hold_repair.tcl
	$(TOP_ROUTE) do-4_1_cts
	$(TOP_ROUTE) run RUN_SCRIPT=flow/common/hold_repair.tcl RUN_LOG_NAME_STEM=4_2_hold_fast CORNERS=fast \
	  HOLD_IN=4_1_cts.odb HOLD_OUT=4_2_hold_fast.odb HOLD_SDC=constraints/meq_top.flow.sdc
	$(TOP_ROUTE) run RUN_SCRIPT=flow/common/hold_repair.tcl RUN_LOG_NAME_STEM=4_3_hold_slow CORNERS=slow \
	  HOLD_IN=4_2_hold_fast.odb HOLD_OUT=4_3_hold_slow.odb HOLD_SDC=constraints/meq_top.flow.sdc
	cp $(TOP_RESULTS)/4_3_hold_slow.odb $@

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# global route (the clock nets first), the clock balance made again on its
# parasitics in a session of its own, then hold repair on them with one
# corner a session, fast first, and setup with the slow one
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/common/port_buffers.tcl flow/meq_top/global_route.tcl \
  flow/meq_top/clock_routes.tcl flow/meq_top/clock_balance_session.tcl flow/meq_top/clock_balance_grt.tcl \
  flow/meq_top/hold_repair_grt.tcl
	$(TOP_ROUTE) do-grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_stage.odb
	$(TOP_ROUTE) run RUN_SCRIPT=flow/meq_top/clock_balance_session.tcl RUN_LOG_NAME_STEM=5_1_balance \
	  BALANCE_IN=5_1_grt_stage.odb BALANCE_OUT=5_1_grt_balanced.odb
	$(TOP_ROUTE) run RUN_SCRIPT=flow/meq_top/hold_repair_grt.tcl RUN_LOG_NAME_STEM=5_1_hold_fast CORNERS=fast \
	  HOLD_IN=5_1_grt_balanced.odb HOLD_OUT=5_1_grt_hold_fast.odb HOLD_SDC=constraints/meq_top.flow.sdc
	$(TOP_ROUTE) run RUN_SCRIPT=flow/meq_top/hold_repair_grt.tcl RUN_LOG_NAME_STEM=5_1_hold_slow CORNERS=slow \
	  HOLD_SETUP=1 HOLD_IN=5_1_grt_hold_fast.odb HOLD_OUT=5_1_grt_hold_slow.odb HOLD_SDC=constraints/meq_top.flow.sdc
	cp $(TOP_RESULTS)/5_1_grt_hold_slow.odb $@

top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb
	$(TOP_ROUTE) do-finish do-gds

# picture of the routed top, cells coloured by unit
top-final-picture: $(TOP_RESULTS)/6_final.gds
	$(TOP) run RUN_SCRIPT=flow/common/layout_picture.tcl RUN_LOG_NAME_STEM=picture_final \
	  PICTURE_ODB=6_final.odb PICTURE_CSV=$(abspath $(TOP_REPORTS))/picture_final.csv
	$(PYTHON_EXE) flow/common/layout_picture.py $(TOP_REPORTS)/picture_final.csv $(TOP_REPORTS)/top_final.png 1400

# Timing ECO on the routed top (flow/meq_top/eco.tcl), one corner a session,
# with the parasitics that sign-off extracted for that corner (ECO_SPEF_DIR,
# a signoff run's parasitics folder). It starts from the routed database kept
# as 6_1_fill_route.odb, writes 6_1_fill.odb, and the final report and GDS
# follow again.
ECO_SPEF_DIR ?= build/signoff/meq_top/parasitics
ECO_CORNERS ?= fast
.PHONY: top-eco
top-eco: $(TOP_RESULTS)/6_final.gds
	test -f $(TOP_RESULTS)/6_1_fill_route.odb || cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_route.odb
	cp $(TOP_RESULTS)/6_1_fill_route.odb $(TOP_RESULTS)/6_1_eco_in.odb
	for corner in $(ECO_CORNERS); do \
	  spef=$(abspath $(ECO_SPEF_DIR))/$$(echo $$corner | sed 's/fast/FF/; s/slow/SS/').spef; \
	  $(TOP_ROUTE) run RUN_SCRIPT=flow/meq_top/eco.tcl RUN_LOG_NAME_STEM=6_eco_$$corner CORNERS=$$corner \
	    ECO_IN=6_1_eco_in.odb ECO_OUT=6_1_eco_out.odb ECO_SPEF=$$spef ECO_SDC=constraints/meq_top.flow.sdc || exit 1; \
	  test -f $(TOP_RESULTS)/6_1_eco_out.odb || exit 1; \
	  mv $(TOP_RESULTS)/6_1_eco_out.odb $(TOP_RESULTS)/6_1_eco_in.odb; \
	done
	cp $(TOP_RESULTS)/6_1_eco_in.odb $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_ROUTE) do-6_report do-gds
