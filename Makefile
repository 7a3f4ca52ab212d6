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

.PHONY: lane-synth lane-floorplan lane-place lane-place-timing lane-place-picture lane-abstract \
  lane-cts lane-grt lane-route lane-final lane-route-report lane-picture

lane-synth:
	$(LANE) synth

lane-floorplan:
	$(LANE) floorplan

lane-place:
	$(LANE) place

# the placed database, for the stages after it when the build folder is empty
$(LANE_RESULTS)/3_place.odb:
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

# Clock tree, global route, detailed route and GDS, each stage from the
# database of the one before, on eight threads.
LANE_ROUTE = $(LANE) NUM_CORES=8

lane-cts: $(LANE_RESULTS)/4_cts.odb

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb flow/meq_lane/cts.tcl flow/meq_lane/clock_wires.tcl flow/common/clock_tools.tcl \
  flow/common/clock_latency.tcl
	$(LANE_ROUTE) do-cts

lane-grt: $(LANE_RESULTS)/5_1_grt.odb

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb flow/common/port_buffers.tcl
	$(LANE_ROUTE) do-grt

lane-route: $(LANE_RESULTS)/5_route.odb

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(LANE_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

lane-final: $(LANE_RESULTS)/6_final.gds

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb
	$(LANE_ROUTE) do-finish do-gds

# timing, clock insertion, skew and crossings of the routed lane, one corner a session
lane-route-report: $(LANE_RESULTS)/6_final.gds
	for corner in slow fast; do \
	  $(LANE) run RUN_SCRIPT=flow/meq_lane/route_report.tcl RUN_LOG_NAME_STEM=route_report_$$corner \
	    REPORT_ODB=6_final.odb REPORT_SPEF=6_final.spef REPORT_CORNER=$$corner || exit 1; \
	done

# the lane's mean insertion delay per clock and corner, for the top's tree
$(LANE_RESULTS)/meq_lane_slow.insertion $(LANE_RESULTS)/meq_lane_fast.insertion: $(LANE_RESULTS)/6_final.gds \
  flow/meq_lane/route_report.tcl
	$(MAKE) lane-route-report

# routed lane coloured by unit
lane-picture: $(LANE_RESULTS)/6_final.gds
	$(LANE) run RUN_SCRIPT=flow/common/layout_picture.tcl RUN_LOG_NAME_STEM=layout_picture_final \
	  PICTURE_ODB=6_final.odb PICTURE_CSV=$(abspath $(LANE_REPORTS))/lane_final.csv
	$(PYTHON_EXE) flow/common/layout_picture.py $(LANE_REPORTS)/lane_final.csv $(LANE_REPORTS)/lane_final.png 500

# LEF and Liberty of the routed lane for the top, one session a corner, with
# the extracted parasitics and the built clock tree
lane-abstract: $(LANE_RESULTS)/6_final.gds
	for corner in slow typical fast; do \
	  $(LANE) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_ODB=6_final.odb ABSTRACT_SPEF=6_final.spef ABSTRACT_SDC=constraints/meq_lane.flow.sdc \
	    ABSTRACT_CORNER=$$corner || exit 1; \
	done

# LEF and Liberty of the placed lane, for a top built before the lane is routed (CI)
lane-place-abstract: lane-place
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

# scan shift through every chain, and the four-state reset simulation
LANE_FINAL_V = $(LANE_RESULTS)/6_final.v
TOP_FINAL_V = build/flow/meq_top/results/asap7/meq_top/base/6_final.v

.PHONY: scan-flush-lane scan-flush-lane-place scan-flush-top reset-sim

scan-flush-lane: $(LANE_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/scan_flush.py meq_lane $(LANE_FINAL_V) --out build/scanflush/meq_lane

# the placed lane's netlist, with its stitched chains (CI)
$(LANE_RESULTS)/3_place.v: $(LANE_RESULTS)/3_place.odb
	echo 'read_db $<; write_verilog $@' | openroad -no_init -exit

scan-flush-lane-place: $(LANE_RESULTS)/3_place.v
	$(PYTHON_EXE) scripts/scan_flush.py meq_lane $< --out build/scanflush/meq_lane_place

scan-flush-top: $(TOP_FINAL_V) $(LANE_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/scan_flush.py meq_top $(TOP_FINAL_V) --lane $(LANE_FINAL_V) --out build/scanflush/meq_top

reset-sim:
	scripts/reset_sim.sh meq_lane
	scripts/reset_sim.sh meq_top

# flat timing of both levels' final netlists and parasitics, one corner and
# mode a session, and the hand-off table of insertion delay and crossing skew
.PHONY: flat-lane flat-top lane-measure lane-place-measure top-measure

flat-lane: $(LANE_RESULTS)/6_final.gds
	scripts/flat_timing.sh build/flat/lane meq_lane; status=$$?; \
	  $(PYTHON_EXE) scripts/clock_table.py build/flat/lane --design meq_lane --out build/flat/lane/clock_table.rst \
	  || exit $$?; exit $$status

flat-top: $(TOP_FINAL_V) $(LANE_RESULTS)/6_final.gds
	scripts/flat_timing.sh build/flat/top meq_top; status=$$?; \
	  $(PYTHON_EXE) scripts/clock_table.py build/flat/top --out build/flat/top/clock_table.rst || exit $$?; exit $$status

# utilization, Vt shares and, at the top, channel widths
lane-measure: $(LANE_RESULTS)/6_final.gds
	MEASURE_ODB=$(LANE_RESULTS)/6_final.odb MEASURE_OUT=build/measure/lane openroad -no_init -no_splash -exit scripts/measure.tcl

lane-place-measure: $(LANE_RESULTS)/3_place.odb
	MEASURE_ODB=$(LANE_RESULTS)/3_place.odb MEASURE_OUT=build/measure/lane_place openroad -no_init -no_splash -exit \
	  scripts/measure.tcl

top-measure: $(TOP_FINAL_V)
	MEASURE_ODB=build/flow/meq_top/results/asap7/meq_top/base/6_final.odb MEASURE_OUT=build/measure/top \
	  openroad -no_init -no_splash -exit scripts/measure.tcl
