FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
PYTHON_EXE ?= python3

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes on
# make's command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=base

# Stages run by content, not by file dates. Each stage's rule calls
# scripts/stage.py with a stamp file beside the stage's results and lists what
# the stage reads: its scripts and hooks, the configuration, the constraints,
# the variables that change its result and the databases it starts from. The
# stage runs when that stamp is missing or differs, or when an output is
# missing or was written over; the stamp is written after it succeeds. Every
# stamp rule runs the helper each time (FORCE), and the helper decides; under
# make -n the helper ('+') only says what would run.
#
# Variables given on make's command line are part of every stamp, except
# those below, which only the checks read or which the stages that read them
# record by name.
STAGE_FREE_VARS = LANE_WORK TOP_WORK ROUTE_CORES TOP_LANE_ABSTRACT SIGNOFF_CORES FLAT_THREADS FLAT_TOOL BUDGET_DIR \
  VIEWS_DIR VIEWS_CORES VIEWS_LANE_RESULTS VIEWS_TOP_RESULTS $(filter ECO_%,$(.VARIABLES))
STAGE = STAGE_FREE_VARS='$(STAGE_FREE_VARS)' $(PYTHON_EXE) scripts/stage.py
FORCE:
.PHONY: FORCE

# the tools and the flow installation, part of every stamp
STAGE_TOOLS = 'OPENROAD=$(shell openroad -version 2>&1)' 'YOSYS=$(shell yosys -V 2>&1)' \
  'KLAYOUT=$(shell klayout -v 2>&1)' FLOW_HOME=$(FLOW_HOME) 'DONT_USE=$(DONT_USE)'

# constraints sourced by the flow's SDC files; the last is the sign-off's
# helper that the SDC files source
SIGNOFF_SDC_HELPER = $(wildcard /opt/signoff/sdc.tcl)
LANE_CONSTRAINTS = constraints/meq_lane.flow.sdc constraints/meq_lane.func.sdc \
  $(wildcard constraints/meq_lane.clock_budget.tcl) $(SIGNOFF_SDC_HELPER)

# the lane's sources, as its configuration reads them
LANE_RTL := $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/meq_lane.json)
LANE_CONFIG = flow/meq_lane/config.mk

# LANE_WORK names another build folder for the lane (a test run); sign-off
# reads build/flow/meq_lane.
LANE_WORK ?= build/flow/meq_lane
LANE = $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK)
LANE_RESULTS = $(LANE_WORK)/results/asap7/meq_lane/base
LANE_REPORTS = $(LANE_WORK)/reports/asap7/meq_lane/base

.PHONY: lane-synth lane-floorplan lane-place lane-place-timing lane-place-picture lane-abstract \
  lane-cts lane-grt lane-route lane-final lane-eco lane-route-report lane-picture

lane-synth: $(LANE_RESULTS)/lane-synth.stamp
lane-floorplan: $(LANE_RESULTS)/lane-floorplan.stamp
lane-place: $(LANE_RESULTS)/lane-place.stamp

# ORFS's own stage targets (synth, floorplan, place) judge by file dates, and
# a hook newer than a database would run its stage again inside them. The
# stages therefore call ORFS's do- targets, which run unconditionally. ORFS has
# no do-synth: its three synthesis steps are named, and the clock period file,
# which ORFS writes only when the SDC is newer, is written again.
$(LANE_RESULTS)/lane-synth.stamp: FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(NUM_CORES) \
	  --inputs $(LANE_CONFIG) designs/meq_lane.json $(LANE_RTL) $(LANE_CONSTRAINTS) flow/common/synth_keep.tcl \
	  --outputs $(addprefix $(LANE_RESULTS)/,1_2_yosys.v 1_synth.odb 1_synth.sdc) \
	  -- 'rm -f $(LANE_RESULTS)/clock_period.txt && $(LANE) do-yosys-canonicalize do-yosys do-1_synth'

$(LANE_RESULTS)/lane-floorplan.stamp: $(LANE_RESULTS)/lane-synth.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(NUM_CORES) \
	  --inputs $(LANE_CONFIG) $(addprefix $(LANE_RESULTS)/,1_synth.odb 1_synth.sdc) \
	    flow/meq_lane/outline.tcl flow/common/scan_cells.tcl flow/meq_lane/pins.tcl flow/common/scan_swap.tcl \
	    flow/common/taps.tcl flow/meq_lane/pdn.tcl \
	  --outputs $(addprefix $(LANE_RESULTS)/,2_floorplan.odb 2_floorplan.sdc) \
	  -- '$(LANE) do-floorplan'

$(LANE_RESULTS)/lane-place.stamp: $(LANE_RESULTS)/lane-floorplan.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(NUM_CORES) \
	  --inputs $(LANE_CONFIG) $(addprefix $(LANE_RESULTS)/,2_floorplan.odb 2_floorplan.sdc) \
	    flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl \
	  --outputs $(addprefix $(LANE_RESULTS)/,3_place.odb 3_place.sdc) \
	  -- '$(LANE) do-place'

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
# database of the one before, on ROUTE_CORES threads.
ROUTE_CORES ?= 14
LANE_ROUTE = $(LANE) NUM_CORES=$(ROUTE_CORES)

lane-cts: $(LANE_RESULTS)/lane-cts.stamp
lane-grt: $(LANE_RESULTS)/lane-grt.stamp
lane-route: $(LANE_RESULTS)/lane-route.stamp
lane-final: $(LANE_RESULTS)/lane-final.stamp

$(LANE_RESULTS)/lane-cts.stamp: $(LANE_RESULTS)/lane-place.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(ROUTE_CORES) \
	  --inputs $(LANE_CONFIG) $(addprefix $(LANE_RESULTS)/,3_place.odb 3_place.sdc) $(LANE_CONSTRAINTS) \
	    flow/meq_lane/clock_wires.tcl flow/meq_lane/cts.tcl flow/common/clock_tools.tcl flow/common/clock_latency.tcl \
	  --outputs $(addprefix $(LANE_RESULTS)/,4_cts.odb 4_cts.sdc) \
	  -- '$(LANE_ROUTE) do-cts'

$(LANE_RESULTS)/lane-grt.stamp: $(LANE_RESULTS)/lane-cts.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(ROUTE_CORES) \
	  --inputs $(LANE_CONFIG) $(addprefix $(LANE_RESULTS)/,4_cts.odb 4_cts.sdc) flow/common/port_buffers.tcl \
	  --outputs $(addprefix $(LANE_RESULTS)/,5_1_grt.odb 5_1_grt.sdc) \
	  -- '$(LANE_ROUTE) do-grt'

$(LANE_RESULTS)/lane-route.stamp: $(LANE_RESULTS)/lane-grt.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(ROUTE_CORES) \
	  --inputs $(LANE_CONFIG) $(addprefix $(LANE_RESULTS)/,5_1_grt.odb 5_1_grt.sdc) \
	  --outputs $(addprefix $(LANE_RESULTS)/,5_route.odb 5_route.sdc) \
	  -- '$(LANE_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc'

# The final stage keeps the routed database and its parasitics as
# 6_1_fill_route.odb and 6_final_route.spef: the ECO stage starts from them
# and writes 6_1_fill.odb and the 6_final files again.
$(LANE_RESULTS)/lane-final.stamp: $(LANE_RESULTS)/lane-route.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(ROUTE_CORES) \
	  --inputs $(LANE_CONFIG) $(addprefix $(LANE_RESULTS)/,5_route.odb 5_route.sdc) \
	  --outputs $(addprefix $(LANE_RESULTS)/,6_1_fill_route.odb 6_final_route.spef 6_final.sdc) \
	  -- '$(LANE_ROUTE) do-finish do-gds && \
	    cp $(LANE_RESULTS)/6_1_fill.odb $(LANE_RESULTS)/6_1_fill_route.odb && \
	    cp $(LANE_RESULTS)/6_final.spef $(LANE_RESULTS)/6_final_route.spef'

# ECO on the routed lane (flow/meq_top/eco.tcl, one session at the slow
# corner with the extracted parasitics of the final stage): slew,
# capacitance and fanout, then setup and hold, then one detailed route and
# the final report and GDS again. The global-route stage's repair, on its
# estimate, had left the scan enable's fanout nets in u_cfg at 325 to 373 ps
# of slew after extraction (runs/lane_route_4, runs/lane_route_5).
lane-eco: $(LANE_RESULTS)/lane-eco.stamp

$(LANE_RESULTS)/lane-eco.stamp: $(LANE_RESULTS)/lane-final.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(ROUTE_CORES) \
	  --inputs $(LANE_CONFIG) $(addprefix $(LANE_RESULTS)/,6_1_fill_route.odb 6_final_route.spef 6_final.sdc) \
	    $(LANE_CONSTRAINTS) flow/meq_top/eco.tcl flow/common/clock_hold.tcl \
	  --outputs $(addprefix $(LANE_RESULTS)/,6_1_fill.odb 6_final.odb 6_final.gds 6_final.v 6_final.spef) \
	  -- 'cp $(LANE_RESULTS)/6_1_fill_route.odb $(LANE_RESULTS)/6_1_eco_in.odb && \
	    rm -f $(LANE_RESULTS)/6_1_eco_out.odb && \
	    $(LANE_ROUTE) run RUN_SCRIPT=flow/meq_top/eco.tcl RUN_LOG_NAME_STEM=6_eco_slow CORNERS=slow \
	      ECO_REPAIR_DESIGN=1 ECO_SETUP=1 ECO_ROUTE=1 ECO_IN=6_1_eco_in.odb ECO_OUT=6_1_eco_out.odb \
	      ECO_SPEF=$(abspath $(LANE_RESULTS))/6_final_route.spef ECO_SDC=constraints/meq_lane.flow.sdc && \
	    test -f $(LANE_RESULTS)/6_1_eco_out.odb && \
	    cp $(LANE_RESULTS)/6_1_eco_out.odb $(LANE_RESULTS)/6_1_fill.odb && \
	    $(LANE_ROUTE) do-6_report do-gds'

# timing, clock insertion, skew and crossings of the routed lane, one corner a
# session; it writes the lane's mean insertion delay per clock and corner for
# the top's tree
lane-route-report: $(LANE_RESULTS)/lane-route-report.stamp

$(LANE_RESULTS)/lane-route-report.stamp: $(LANE_RESULTS)/lane-eco.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(NUM_CORES) \
	  --inputs $(LANE_CONFIG) $(addprefix $(LANE_RESULTS)/,6_final.odb 6_final.spef) $(LANE_CONSTRAINTS) \
	    flow/meq_lane/route_report.tcl flow/common/clock_latency.tcl \
	  --outputs $(addprefix $(LANE_RESULTS)/,meq_lane_slow.insertion meq_lane_fast.insertion) \
	  -- 'for corner in slow fast; do \
	    $(LANE) run RUN_SCRIPT=flow/meq_lane/route_report.tcl RUN_LOG_NAME_STEM=route_report_$$corner \
	      REPORT_ODB=6_final.odb REPORT_SPEF=6_final.spef REPORT_CORNER=$$corner || exit 1; \
	  done'

# routed lane coloured by unit
lane-picture: $(LANE_RESULTS)/6_final.gds
	$(LANE) run RUN_SCRIPT=flow/common/layout_picture.tcl RUN_LOG_NAME_STEM=layout_picture_final \
	  PICTURE_ODB=6_final.odb PICTURE_CSV=$(abspath $(LANE_REPORTS))/lane_final.csv
	$(PYTHON_EXE) flow/common/layout_picture.py $(LANE_REPORTS)/lane_final.csv $(LANE_REPORTS)/lane_final.png 500

# LEF and Liberty of the routed lane for the top, one session a corner, with
# the extracted parasitics and the built clock tree
lane-abstract: $(LANE_RESULTS)/lane-abstract.stamp

$(LANE_RESULTS)/lane-abstract.stamp: $(LANE_RESULTS)/lane-eco.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(NUM_CORES) \
	  --inputs $(LANE_CONFIG) $(addprefix $(LANE_RESULTS)/,6_final.odb 6_final.spef) $(LANE_CONSTRAINTS) \
	    flow/common/abstract.tcl \
	  --outputs $(addprefix $(LANE_RESULTS)/,meq_lane.lef meq_lane_slow.lib meq_lane_typical.lib meq_lane_fast.lib) \
	  -- 'for corner in slow typical fast; do \
	    $(LANE) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	      ABSTRACT_ODB=6_final.odb ABSTRACT_SPEF=6_final.spef ABSTRACT_SDC=constraints/meq_lane.flow.sdc \
	      ABSTRACT_CORNER=$$corner || exit 1; \
	  done'

# LEF and Liberty of the placed lane, for a top built before the lane is
# routed (CI). They take the routed abstract's place in the results folder,
# so a later lane-abstract stage finds its outputs written over and runs again.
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

# The checks below read the built databases as they are and build nothing:
# a missing database stops them. make signoff runs the stages first.

# scan shift through every chain, and the four-state reset simulation
LANE_FINAL_V = $(LANE_RESULTS)/6_final.v
TOP_FINAL_V = $(TOP_RESULTS)/6_final.v

.PHONY: scan-flush-lane scan-flush-lane-place scan-flush-top reset-sim

scan-flush-lane: $(LANE_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/scan_flush.py meq_lane $(LANE_FINAL_V) --out build/scanflush/meq_lane

# the placed lane's netlist, with its stitched chains (CI)
$(LANE_RESULTS)/lane-place-netlist.stamp: $(LANE_RESULTS)/lane-place.stamp FORCE
	+$(STAGE) $@ --vars 'OPENROAD=$(shell openroad -version 2>&1)' --inputs $(LANE_RESULTS)/3_place.odb \
	  --outputs $(LANE_RESULTS)/3_place.v \
	  -- 'echo "read_db $(LANE_RESULTS)/3_place.odb; write_verilog $(LANE_RESULTS)/3_place.v" | openroad -no_init -exit'

scan-flush-lane-place: $(LANE_RESULTS)/lane-place-netlist.stamp
	$(PYTHON_EXE) scripts/scan_flush.py meq_lane $(LANE_RESULTS)/3_place.v --out build/scanflush/meq_lane_place

scan-flush-top: $(TOP_FINAL_V) $(LANE_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/scan_flush.py meq_top $(TOP_FINAL_V) --lane $(LANE_FINAL_V) --out build/scanflush/meq_top

reset-sim:
	scripts/reset_sim.sh meq_lane
	scripts/reset_sim.sh meq_top

# flat timing of both levels' final netlists and parasitics, one corner and
# mode a session, and the hand-off table of insertion delay and crossing skew
.PHONY: flat-lane flat-top lane-measure lane-place-measure top-measure top-clock-budget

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

lane-place-measure: lane-place
	MEASURE_ODB=$(LANE_RESULTS)/3_place.odb MEASURE_OUT=build/measure/lane_place openroad -no_init -no_splash -exit \
	  scripts/measure.tcl

top-measure: $(TOP_FINAL_V)
	MEASURE_ODB=$(TOP_RESULTS)/6_final.odb MEASURE_OUT=build/measure/top \
	  openroad -no_init -no_splash -exit scripts/measure.tcl

# the lane clock budget kept in every lane of the routed top, at SS and at FF,
# one sta session a corner (exit 0 kept, 1 missed, 2 could not run; the worst
# of the two is the target's), reports in BUDGET_DIR
BUDGET_DIR ?= build/budget
top-clock-budget: $(TOP_FINAL_V)
	status=0; \
	for corner in slow fast; do \
	  BUDGET_CORNER=$$corner BUDGET_OUT=$(BUDGET_DIR) sta -no_splash -no_init -exit -threads 2 \
	    scripts/lane_clock_budget.tcl; code=$$?; \
	  echo "top-clock-budget: $$corner corner exit $$code"; \
	  if [ $$code -gt $$status ]; then status=$$code; fi; \
	done; exit $$status

-include flow/common/views.mk

# Both levels from an empty build/ to sign-off: the stages (skipped where
# their stamps match), the whole sign-off of each level with the release bars
# (signoff run --release), the project's own
# checks and the hand-off views, in the order of scripts/make_signoff.sh. It
# goes on after a miss and ends with the summary in build/signoff_summary.txt
# and exit 1 if anything missed. SIGNOFF_CORES is signoff's -j.
SIGNOFF_CORES ?= 12
.PHONY: signoff signoff-summary-test
signoff:
	@if [ "$(LANE_WORK)" != build/flow/meq_lane ] || [ "$(TOP_WORK)" != build/flow/meq_top ]; then \
	  echo "make signoff: sign-off reads build/flow/meq_lane and build/flow/meq_top; LANE_WORK and TOP_WORK stay unset"; \
	  exit 2; fi
	+MAKE='$(MAKE)' SIGNOFF_CORES=$(SIGNOFF_CORES) scripts/make_signoff.sh

# The summary's own test: a run of the driver with stand-in steps, one of which
# fails on purpose and one of which prints an OPEN verdict; the driver must
# exit non-zero and name both and the step that needs the failed one, and a
# run of passing steps alone must exit 0.
signoff-summary-test:
	+MAKE='$(MAKE)' scripts/make_signoff.sh --self-test build/stagetest/summary_test
