TOP_WORK = build/flow/meq_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/meq_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/meq_top/base
TOP_ODB ?= $(TOP_RESULTS)/3_place.odb

# The top is built on a copy of the lane's abstract, so that a lane run that
# writes new views meanwhile cannot mix two lane sizes in one top database.
# TOP_LANE_ABSTRACT names another folder of lane views.
TOP_LANE_ABSTRACT ?= $(LANE_RESULTS)
TOP_LANE = $(TOP_WORK)/lane
TOP_LANE_FILES = $(TOP_LANE)/meq_lane.lef $(TOP_LANE)/meq_lane_slow.lib $(TOP_LANE)/meq_lane_fast.lib

$(TOP_LANE)/%: $(TOP_LANE_ABSTRACT)/%
	mkdir -p $(TOP_LANE)
	cp $< $@

TOP = $(ORFS) DESIGN_CONFIG=flow/meq_top/config.mk WORK_HOME=$(TOP_WORK) LANE_LEF=$(TOP_LANE)/meq_lane.lef \
  LANE_SLOW_LIB=$(TOP_LANE)/meq_lane_slow.lib LANE_FAST_LIB=$(TOP_LANE)/meq_lane_fast.lib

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

# power feed points under the modeled bumps, for the sign-off configuration
top-bumps:
	BUMPS_ODB=$(TOP_ODB) openroad -no_init -exit flow/meq_top/bumps.tcl

# global routing overflow by layer on the placed database
top-congestion:
	$(TOP) run RUN_SCRIPT=flow/meq_top/congestion.tcl RUN_LOG_NAME_STEM=congestion CONGESTION_ODB=3_place.odb

# picture of the placed top, cells coloured by unit
top-picture:
	$(TOP) run RUN_SCRIPT=flow/common/layout_picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_ODB=3_place.odb PICTURE_CSV=$(abspath $(TOP_REPORTS))/picture.csv
	$(PYTHON_EXE) flow/common/layout_picture.py $(TOP_REPORTS)/picture.csv $(TOP_REPORTS)/top_place.png 1400
