export DESIGN_NAME     = tac_slice
export DESIGN_NICKNAME = tac_slice
export PLATFORM        = asap7

SLICE_FLOW  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(SLICE_FLOW)/../common)

# DESIGN
# VERILOG_FILES and SDC_FILE come from the project Makefile.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(SLICE_FLOW)/setup.tcl
export SKIP_REPORT_METRICS   = 1

# SYNTHESIS
# Flat, because the multipliers pass zero-padded rows into their carry-save
# trees: kept as modules, the trees keep every constant bit and its registers
# (49,400 cells against 35,100 flat).
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =

# FLOORPLAN
# Outline of the slice, the one place to change it. The width is a multiple
# of 0.432 um (sites and M5 tracks) and the height of 2.16 um (rows and M4
# tracks), so that the SRAMs and pins sit on both grids.
export SLICE_WIDTH  = 142.56
export SLICE_HEIGHT = 101.52
export SLICE_MARGIN = 1.08
export DIE_AREA  = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = $(SLICE_MARGIN) $(SLICE_MARGIN) \
                   $(shell echo "$(SLICE_WIDTH) - $(SLICE_MARGIN)" | bc) \
                   $(shell echo "$(SLICE_HEIGHT) - $(SLICE_MARGIN)" | bc)

# The slice routes on M2 to M5 only, and its clock on M4 and M5.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

export POST_FLOORPLAN_TCL   = $(COMMON_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(SLICE_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export PDN_TCL              = $(SLICE_FLOW)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export PLACE_DENSITY                 = 0.60
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5

# CLOCK TREE
# Timing is repaired in clock.tcl, after the SDC has been read again with the
# tree built. The stage has no SDC_FILE of its own by then. Leaf clusters are
# kept small, since leaf nets route on M2 and M3 with detours. The setup
# margin covers the fresh extraction at sign-off, and the hold margin the
# 5 ps that flat timing at the top takes from the slice.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 10
export CTS_CLUSTER_DIAMETER   = 20
export CLOCK_WIRES_TCL        = $(SLICE_FLOW)/clock_wires.tcl
export SETUP_SLACK_MARGIN     = 8
export HOLD_SLACK_MARGIN      = 15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SLICE_FLOW)/clock_sinks.tcl
export POST_CTS_TCL           = $(SLICE_FLOW)/clock.tcl
export CLOCK_SDC_FILE         = $(SDC_FILE)

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/route.tcl

# ECO
# Setup margin in ps of the repair on the routed block (eco.tcl)
export ECO_SETUP_MARGIN = 40
# Iterations of the ECO's detailed routing (eco.tcl)
export ECO_ROUTE_ITERATIONS = 30

# FINISHING
