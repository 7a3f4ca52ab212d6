export DESIGN_NAME = meq_lane
export DESIGN_NICKNAME = meq_lane
export PLATFORM = asap7

# sources as sign-off reads them
export VERILOG_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/meq_lane.json)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/meq_lane.flow.sdc

# synthesis
# Timing is set at the slow corner. The units stay separate, so cells can be
# counted by unit and the multipliers keep their own structure.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The longest clk_core paths are the 12 x 6 partial products of the MIMO and
# FIR multipliers and the sums after them. The stock full-adder map builds them
# from FAx1 and HAxp5 chains: the worst clk_core slack at synthesis was 61 ps
# with it and 124 ps without (38,150 against 42,721 cells). So Yosys's carry
# logic goes to ABC's delay script instead, run once.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Low Vt first: it gives the flops and the clock buffers. ABC takes SLVT where
# it shortens a path, 33% of the cells at synthesis and 29% at placement,
# against the specification's 35%.
export ASAP7_USE_VT = LVT RVT SLVT

# later stages time both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan: outline from the synthesized area, pins by interface, own grid
export PRE_FLOORPLAN_TCL = flow/meq_lane/outline.tcl
export FOOTPRINT_TCL = flow/meq_lane/pins.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export TAPCELL_TCL = flow/common/taps.tcl
export PDN_TCL = flow/meq_lane/pdn.tcl

# Cell area at 3_place over the synthesized area with scan flip-flops, as
# measured on the first placement (6627 / 6771 um2): the placer's buffer
# removal outweighs port buffers, repair and taps.
export LANE_PLACE_GROWTH = 0.98
export LANE_UTILIZATION = 0.58

# routing layers: the lane stays on M1 to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement: a little denser than the core's 58% keeps each unit together
export PLACE_DENSITY = 0.66

# scan: four chains, each on one clock tree, stitched once cells have places
export PRE_RESIZE_TCL = flow/common/scan_stitch.tcl
export SCAN_CHAINS = 4

# the ready output's own copy of the core reset stage survives synthesis
export SYNTH_CANONICALIZE_TCL = flow/common/synth_keep.tcl
export SYNTH_KEEP_REGISTERS = core_rst_n_q ready_q

# buffers added in placement join the supplies before the database is written
export POST_DETAIL_PLACE_TCL = flow/common/connect_supplies.tcl

# clock tree
# The builder makes one BUFx12 tree for each clock. Leaf clusters of at most
# 16 sinks within 20 um held clk_half's registers within 14 ps of each other
# at the slow corner, against 48 ps with its own choice of 30 and 50 um. The
# hook then balances the three trees to each other and repairs timing.
export PRE_CTS_TCL = flow/meq_lane/clock_wires.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/meq_lane/cts.tcl
export LANE_SDC = constraints/meq_lane.flow.sdc

# Hold is repaired 15 ps past zero at both corners: flat timing of the two
# levels reads hold inside a block up to 6 ps worse than the block alone, and
# the extracted fast corner another 6 ps.
export HOLD_SLACK_MARGIN = 15

# global route
# The chains reach their ports after the placer's port buffers, so those
# ports get theirs before global routing. Repair at global route keeps a 30%
# slew margin (20% up to runs/lane_route_4): the scan enable's fanout nets of
# 60 and more SE pins read 345 ps at their far pins, against the 320 ps
# limit, without a margin. A branch of it in u_cfg stays over the limit after
# extraction with either margin, since its wire's resistance does not show in
# the estimate (runs/lane_route_5); the ECO stage mends it on the extracted
# parasitics.
export PRE_GLOBAL_ROUTE_TCL = flow/common/port_buffers.tcl
export SLEW_MARGIN = 30
