# Hand-off views of both levels (make views), from the final databases into
# VIEWS_DIR/meq_lane and VIEWS_DIR/meq_top: the final database, GDS, LEF
# abstract, Liberty at SS, TT and FF, final netlist, SPEF, the sign-off SDC of
# both modes and MANIFEST.txt. They read the flow's results as they are
# (VIEWS_LANE_RESULTS, VIEWS_TOP_RESULTS) and run no flow stage; make signoff
# runs the stages first. Each level is a stage with a stamp in
# VIEWS_DIR/work, so a second run with the same inputs skips it.
#
# The Liberty views are written by flow/common/abstract.tcl, one openroad
# session a corner (with several corners loaded the fast view gets the slow
# delays), from the final database with its extracted parasitics, and from the
# flow's SDC without set_driving_cell (write_timing_model would count the
# driver into every arc). The lane's SDC leaves its driver out when
# ::abstract_view is set; the top's sets it unconditionally, so its views read
# a copy without that line, written into VIEWS_DIR/work. The top's views link
# the lane's views of the same run.
VIEWS_DIR ?= build/views
VIEWS_CORES ?= 2
VIEWS_LANE_RESULTS ?= $(LANE_RESULTS)
VIEWS_TOP_RESULTS ?= $(TOP_RESULTS)
VIEWS_LANE = $(VIEWS_DIR)/meq_lane
VIEWS_TOP = $(VIEWS_DIR)/meq_top
VIEWS_WORK = $(VIEWS_DIR)/work

# abstract.tcl reads and writes in RESULTS_DIR, which is here the views
# folder; the sessions' logs go to a work folder of their own
VIEWS_LANE_RUN = $(ORFS) NUM_CORES=$(VIEWS_CORES) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(VIEWS_WORK)/meq_lane \
  RESULTS_DIR=$(VIEWS_LANE) run
VIEWS_TOP_RUN = $(ORFS) NUM_CORES=$(VIEWS_CORES) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(VIEWS_WORK)/meq_top \
  RESULTS_DIR=$(VIEWS_TOP) LANE_LEF=$(VIEWS_LANE)/meq_lane.lef LANE_SLOW_LIB=$(VIEWS_LANE)/meq_lane_slow.lib \
  LANE_FAST_LIB=$(VIEWS_LANE)/meq_lane_fast.lib LANE_GDS=$(VIEWS_LANE)/meq_lane.gds \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $(VIEWS_LANE)/meq_lane_typical.lib' run
VIEWS_TOP_SDC = $(VIEWS_WORK)/meq_top/meq_top.flow.nodrive.sdc

# files that the lane's SDC sources from constraints/ go with it
VIEWS_LANE_SOURCED = $(wildcard constraints/meq_lane.clock_budget.tcl)
VIEWS_LANE_FILES = $(addprefix $(VIEWS_LANE)/,6_final.odb meq_lane.gds meq_lane.lef meq_lane_slow.lib \
  meq_lane_typical.lib meq_lane_fast.lib meq_lane.v meq_lane.spef meq_lane.func.sdc meq_lane.shift.sdc MANIFEST.txt \
  $(notdir $(VIEWS_LANE_SOURCED)))
VIEWS_TOP_FILES = $(addprefix $(VIEWS_TOP)/,6_final.odb meq_top.gds meq_top.lef meq_top_slow.lib \
  meq_top_typical.lib meq_top_fast.lib meq_top.v meq_top.spef meq_top.func.sdc meq_top.shift.sdc MANIFEST.txt)
VIEWS_SCRIPTS = flow/common/views.mk flow/common/abstract.tcl scripts/views_manifest.py

.PHONY: views views-lane views-top do-views-lane do-views-top
views: views-lane views-top
views-lane: $(VIEWS_WORK)/views-lane.stamp
views-top: $(VIEWS_WORK)/views-top.stamp

$(VIEWS_WORK)/views-lane.stamp: FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(VIEWS_CORES) VIEWS_DIR=$(VIEWS_DIR) \
	    VIEWS_LANE_RESULTS=$(VIEWS_LANE_RESULTS) \
	  --inputs $(LANE_CONFIG) $(addprefix $(VIEWS_LANE_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.spef) \
	    $(LANE_CONSTRAINTS) constraints/meq_lane.shift.sdc $(VIEWS_SCRIPTS) \
	  --outputs $(VIEWS_LANE_FILES) \
	  -- '$(MAKE) --no-print-directory do-views-lane'

$(VIEWS_WORK)/views-top.stamp: $(VIEWS_WORK)/views-lane.stamp FORCE
	+$(STAGE) $@ --vars $(STAGE_TOOLS) NUM_CORES=$(VIEWS_CORES) VIEWS_DIR=$(VIEWS_DIR) \
	    VIEWS_TOP_RESULTS=$(VIEWS_TOP_RESULTS) \
	  --inputs $(TOP_CONFIG) $(addprefix $(VIEWS_TOP_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.spef) \
	    $(TOP_CONSTRAINTS) constraints/meq_top.shift.sdc $(VIEWS_SCRIPTS) \
	    $(addprefix $(VIEWS_LANE)/,meq_lane.lef meq_lane_slow.lib meq_lane_typical.lib meq_lane_fast.lib) \
	  --outputs $(VIEWS_TOP_FILES) \
	  -- '$(MAKE) --no-print-directory do-views-top'

do-views-lane:
	rm -rf $(VIEWS_LANE)
	mkdir -p $(VIEWS_LANE)
	cp $(VIEWS_LANE_RESULTS)/6_final.odb $(VIEWS_LANE)/6_final.odb
	cp $(VIEWS_LANE_RESULTS)/6_final.gds $(VIEWS_LANE)/meq_lane.gds
	cp $(VIEWS_LANE_RESULTS)/6_final.v $(VIEWS_LANE)/meq_lane.v
	cp $(VIEWS_LANE_RESULTS)/6_final.spef $(VIEWS_LANE)/meq_lane.spef
	cp constraints/meq_lane.func.sdc constraints/meq_lane.shift.sdc $(VIEWS_LANE_SOURCED) $(VIEWS_LANE)/
	for corner in slow typical fast; do \
	  $(VIEWS_LANE_RUN) RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    ABSTRACT_ODB=6_final.odb ABSTRACT_SPEF=meq_lane.spef ABSTRACT_SDC=constraints/meq_lane.flow.sdc \
	    ABSTRACT_CORNER=$$corner || exit 1; \
	  test -s $(VIEWS_LANE)/meq_lane_$$corner.lib || exit 1; \
	done
	$(PYTHON_EXE) scripts/views_manifest.py meq_lane $(VIEWS_LANE) --source $(VIEWS_LANE_RESULTS) \
	  --sdc constraints/meq_lane.flow.sdc --logs $(VIEWS_WORK)/meq_lane/logs/asap7/meq_lane/base

do-views-top:
	rm -rf $(VIEWS_TOP)
	mkdir -p $(VIEWS_TOP) $(VIEWS_WORK)/meq_top
	sed '/^set_driving_cell /d' constraints/meq_top.func.sdc > $(VIEWS_WORK)/meq_top/meq_top.func.nodrive.sdc
	sed 's|^source constraints/meq_top.func.sdc$$|source $(VIEWS_WORK)/meq_top/meq_top.func.nodrive.sdc|' \
	  constraints/meq_top.flow.sdc > $(VIEWS_TOP_SDC)
	grep -q '^source $(VIEWS_WORK)/meq_top/meq_top.func.nodrive.sdc$$' $(VIEWS_TOP_SDC)
	! grep -n '^set_driving_cell' $(VIEWS_WORK)/meq_top/meq_top.func.nodrive.sdc $(VIEWS_TOP_SDC)
	cp $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP)/6_final.odb
	cp $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_TOP)/meq_top.gds
	cp $(VIEWS_TOP_RESULTS)/6_final.v $(VIEWS_TOP)/meq_top.v
	cp $(VIEWS_TOP_RESULTS)/6_final.spef $(VIEWS_TOP)/meq_top.spef
	cp constraints/meq_top.func.sdc constraints/meq_top.shift.sdc $(VIEWS_TOP)/
	for corner in slow typical fast; do \
	  $(VIEWS_TOP_RUN) RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    ABSTRACT_ODB=6_final.odb ABSTRACT_SPEF=meq_top.spef ABSTRACT_SDC=$(VIEWS_TOP_SDC) \
	    ABSTRACT_CORNER=$$corner || exit 1; \
	  test -s $(VIEWS_TOP)/meq_top_$$corner.lib || exit 1; \
	done
	$(PYTHON_EXE) scripts/views_manifest.py meq_top $(VIEWS_TOP) --source $(VIEWS_TOP_RESULTS) \
	  --sdc "constraints/meq_top.flow.sdc (copy $(VIEWS_TOP_SDC))" \
	  --logs $(VIEWS_WORK)/meq_top/logs/asap7/meq_top/base
