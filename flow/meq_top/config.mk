export DESIGN_NAME = meq_top
export DESIGN_NICKNAME = meq_top
export PLATFORM = asap7

# sources as sign-off reads them, less the lane: it is read from its Liberty
# view, and its RTL would give that black box a parameter
ifneq ($(wildcard designs/meq_top.json),)
TOP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/meq_top.json)
else
TOP_RTL = $(wildcard rtl/*.sv)
endif
export VERILOG_FILES = $(filter-out rtl/meq_lane.sv,$(TOP_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/meq_top.flow.sdc

# synthesis at the slow corner, the lanes and SRAMs as black boxes read from
# their Liberty; units keep their names, so cells can be counted by unit
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT

# the placed lane's abstract, one Liberty view a corner
LANE_RESULTS ?= build/flow/meq_lane/results/asap7/meq_lane/base
export LANE_LEF ?= $(LANE_RESULTS)/meq_lane.lef
export LANE_SLOW_LIB ?= $(LANE_RESULTS)/meq_lane_slow.lib
export LANE_FAST_LIB ?= $(LANE_RESULTS)/meq_lane_fast.lib
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(LANE_LEF)
# the routed lane's layout, merged into the top's GDS
export LANE_GDS ?= $(LANE_RESULTS)/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(LANE_SLOW_LIB)

# later stages time both corners; the SRAM has a typical view only
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_FAST_LIB)

# floorplan: the die follows from the lane's width; macros, blockages and pins
# by script, then the scan swap, rows and taps, and the power grid
export DIE_AREA = $(shell tclsh flow/meq_top/outline.tcl $(LANE_LEF) $(SRAM_LEF))
export CORE_AREA = $(DIE_AREA)
export FOOTPRINT_TCL = flow/meq_top/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export TAPCELL_TCL = flow/meq_top/taps.tcl
export PDN_TCL = flow/meq_top/pdn.tcl
export POST_PDN_TCL = flow/meq_top/pdn_trim.tcl
export PRE_FINAL_REPORT_TCL = flow/meq_top/final_report.tcl

# placement
export PLACE_DENSITY = 0.55
export SKIP_REPORT_METRICS = 1

# signals on M1 to M7; M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan: the top's own flip-flops in four chains, scan_in and scan_out 32 to
# 35 (0 to 31 are the lanes'), each chain on one clock tree, stitched once
# cells have places; a reset synchronizer's first stage goes right before its
# second, so that no chain ends on it
export PRE_RESIZE_TCL = flow/common/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 32
export SCAN_SYNC_FIRST = *meta_q*
# The clock generator's enable register for the clk_core gate sits on the
# clock root, ahead of the gates, which no other register shares: it stays a
# plain flip-flop, off the chains. Its output is 1 from the first edge in
# every mode, and the gate's test enable is scan_mode.
export SCAN_EXCLUDE = *u_core_en

# buffers added in placement join the supplies before the database is written
export POST_DETAIL_PLACE_TCL = flow/common/connect_supplies.tcl

# clock tree
# The hook ahead of the builder splits each clock generator gate's output
# into a trunk of equal lengths to the eight lane pins and a spine to eight
# columns of the top's own registers; the builder builds only the column
# nets, which the hook adds to CTS_ARGS as -clk_nets. The hook after it hangs
# the SRAMs on the clk_qtr register tree, brings lane and top registers of
# every clock to one arrival, and repairs timing against the built tree.
export PRE_CTS_TCL = flow/meq_top/clock_trunks.tcl
# Leaves of 16 registers within 20 um gave nets of up to 117 um routed and a
# clock slew of 87 ps at TT on u_record's write stage (limit 60;
# runs/signoff_top_1): the leaves take 12 registers within 12 um.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 12 \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/meq_top/cts.tcl
export TOP_SDC = constraints/meq_top.flow.sdc

# Hold is repaired 15 ps past zero at both corners, as in the lane.
export HOLD_SLACK_MARGIN = 15

# Setup repair works on the worst 5% of the failing endpoints. The top's
# worst paths are two long clk_qtr paths of the RTL (runs/top_place_2); with
# all 930 failing endpoints, repair after the tree ran 2,200 iterations in
# 20 minutes without moving the worst slack from -227.9 ps.
export TNS_END_PERCENT = 5

# global route: every switching port gets a buffer of its own, and repair
# keeps a 20% slew margin, as in the lane
export PRE_GLOBAL_ROUTE_TCL = flow/meq_top/global_route.tcl
export SLEW_MARGIN = 20

# A global route that ends with overflow goes on to detailed routing, which
# reports what is left as violations, rather than stopping the flow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose -allow_congestion
