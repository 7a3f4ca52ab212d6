FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
PYTHON_EXE ?= python3

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes on
# make's command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=base

LANE = $(ORFS) DESIGN_CONFIG=flow/meq_lane/config.mk WORK_HOME=build/flow/meq_lane
LANE_RESULTS = build/flow/meq_lane/results/asap7/meq_lane/base
LANE_REPORTS = build/flow/meq_lane/reports/asap7/meq_lane/base

.PHONY: lane-synth lane-floorplan lane-place lane-place-timing lane-place-picture lane-abstract

lane-synth:
	$(LANE) synth

lane-floorplan:
	$(LANE) floorplan

lane-place:
	$(LANE) place

# slack per clock pair and worst paths at placement, slow corner, ideal clocks
lane-place-timing: lane-place
	for mode in func shift; do \
	  $(LANE) run RUN_SCRIPT=flow/common/place_timing.tcl RUN_LOG_NAME_STEM=place_timing_$$mode \
	    TIMING_ODB=3_place.odb TIMING_SDC=constraints/meq_lane.$$mode.sdc TIMING_MODE=$$mode || exit 1; \
	done

# placed cells coloured by unit
lane-place-picture: lane-place
	$(LANE) run RUN_SCRIPT=flow/common/layout_picture.tcl RUN_LOG_NAME_STEM=layout_picture \
	  PICTURE_ODB=3_place.odb PICTURE_CSV=$(LANE_REPORTS)/lane_place.csv
	$(PYTHON_EXE) flow/common/layout_picture.py $(LANE_REPORTS)/lane_place.csv $(LANE_REPORTS)/lane_place.png 500

# LEF and Liberty of the placed lane for the top, one session a corner
lane-abstract: lane-place
	for corner in slow typical fast; do \
	  $(LANE) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_ODB=3_place.odb ABSTRACT_SDC=constraints/meq_lane.flow.sdc ABSTRACT_CORNER=$$corner || exit 1; \
	done

-include flow/meq_top/rules.mk

# the checks of every landing (.ci/run)
.PHONY: ci
ci:
	scripts/ci_checks.sh

-include flow/meq_lane/rules.mk
