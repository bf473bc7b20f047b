# ORFS design configuration for tenon_cwf on ASAP7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = tenon_cwf
export DESIGN_NICKNAME = tenon_cwf

# sources, in the order of design.json
export DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
DESIGN_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export VERILOG_FILES = $(addprefix $(dir $(DESIGN_JSON)),$(DESIGN_SOURCES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# LVT gives the flops and the clock tree, RVT serves leakage recovery, SLVT the critical paths
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synchronizers.tcl

# the three sign-off corners in every OpenROAD stage; the macros have one typical view
export CORNERS = slow typical fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# floorplan
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT = 1.4
export CORE_MARGIN = 2.16
export NORTH_BAND = 28
export BANK_CHANNEL = 10
export MACRO_HALO = 1.08
export ROW_COPY_GAP = 4.32
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
# output formatter array at the south edge's middle, fixed before the first placement: width in um, and
# the share of its rows that the registers fill
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/out_format_place.tcl
export OUT_FORMAT_WIDTH = 84
export OUT_FORMAT_FILL = 0.5
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pt_release.tcl
# register clones ahead of the scan stitch: loads per copy, and the spread in um above which loads are split
export CLONE_FANOUT = 8
export CLONE_SPAN = 60
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/tenon_cwf.pin_order
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree: macros hang on the register tree, repair after the constraints are read with the tree built
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TENON_SDC = $(PROJECT_ROOT)/constraints/func.sdc
# clock gates get a clone for every group of at most this many flops within this span in um
export CTS_GATE_FLOPS = 64
export CTS_GATE_SPAN = 60
# Longest clock net that the tree stage itself makes, by splitting a net or hanging the clock mux
# (specification, Clock transition)
export CLOCK_NET_SPAN_UM = 60
# No double-spacing rule on clock wires: in r10 the router and the checks read the corner spacing of
# such a wire differently (one M3 marker). The tree runs on M5 to M7, where it has room.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
# Hold margin of the tree stage and of global route. The ECO repairs what is left on the extracted
# layout. On r17 (run record r18) half of the 6,533 hold buffers were surplus at sign-off, because each
# stage repaired to 15 ps on its own estimate; the global-route estimate's error is under 13 ps on 95% of
# the endpoints within 30 ps of a miss, and its tail (up to 40 ps, behind clock gates) is left to the ECO.
export HOLD_SLACK_MARGIN = 8
# Setup is repaired to zero through placement. From global route on, and in every func hold repair, the
# func setup at SS keeps HOLD_SETUP_MARGIN: an HB4xp67 is about 94 ps at SS, and without a margin a hold
# repair could take a path's setup to zero. The test modes time setup at 100 MHz, so their hold repairs
# leave alone the nets whose func setup is under one BUFx2 at SS (30 ps in run r27e) plus that margin and
# 5 ps for the slew that the buffer adds (flow/setup_bars.tcl). Floorplan and placement read
# SETUP_SLACK_MARGIN as well, so it stays 0 there and grt_pre.tcl raises it.
export SETUP_SLACK_MARGIN = 0
export HOLD_SETUP_MARGIN = 10
export TEST_HOLD_SETUP_BAR_PS = 45
# The kit's hold cells, which the platform's dont-use list takes out with every xp67 cell. The list also
# reaches synthesis, so only the hold repairs in func free them: the tree stage's, the func session's at
# global route and the ECO's.
export HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
# Slew margin of the tree stage's and global route's repair_design and of the ECO's slew step, in percent
# of the Liberty limit (320 ps at every corner)
export REPAIR_SLEW_MARGIN = 12

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
# ASAP7's technology has no antenna rules and the platform no diode cell. The repair finds nothing
# and took half an hour of the global-route stage in r07.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SKIP_REPORT_METRICS = 1
