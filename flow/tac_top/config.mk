export DESIGN_NAME     = tac_top
export DESIGN_NICKNAME = tac_top
export PLATFORM        = asap7

TOP_FLOW    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(TOP_FLOW)/../common)

# DESIGN
# VERILOG_FILES, SDC_FILE and the slice views (SLICE_LEF, SLICE_SLOW_LIB,
# SLICE_FAST_LIB) come from the project Makefile.
export SYNTH_BLACKBOXES = tac_slice
export ADDITIONAL_LEFS  = $(SLICE_LEF)
export ADDITIONAL_LIBS  = $(SLICE_SLOW_LIB)

export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)

export LAYER_PARASITICS_FILE = $(TOP_FLOW)/setup.tcl
export SKIP_REPORT_METRICS   = 1

# SYNTHESIS
# slang reads the immediate assertions of the RTL, which Yosys's own parser
# does not.
export SYNTH_HDL_FRONTEND = slang
# Hierarchy is kept so that every cell carries its unit's instance name, which
# the floorplan uses to fence the units.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =

# FLOORPLAN
# Widths around the slices in um. The slice outline comes from its LEF, and the
# die follows from both, as derived in the floorplan note.
export TOP_WEST_COLUMN = 20
export TOP_EAST_COLUMN = 16
export TOP_CHANNEL     = 12
export TOP_SPINE       = 20
export TOP_MARGIN      = 5
export TOP_CORE_MARGIN = 1.08

export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

# Routing layers and global routing resources, which the database keeps from
# here on
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# PLACEMENT
# The chains are stitched ahead of the main global placement, so that their
# ports get buffers with the others.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
# A flop whose output reaches further than the span (um) feeds the next flop
# of its chain through a buffer of its own.
export TOP_SCAN_BRANCH_SPAN   = 40
export TOP_SCAN_BRANCH_BUFFER = BUFx2_ASAP7_75t_R

# The flow's own port buffers would join no unit region, so ports.tcl buffers
# the ports instead and puts the west and east buffers in their columns.
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/ports.tcl
export PRE_RESIZE_TCL       = $(TOP_FLOW)/repair.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/repeaters.tcl
# Buffers closer than this (um) along one net are merged into the first.
export TOP_CLUSTER_SPAN     = 8
export DONT_BUFFER_PORTS    = 1
# Placement fills the spine's middle to the target, and the repair and the
# clock pads then add half as much again. At 0.55 the configuration table
# stood at 82% after the tree in run top-r2, and 476 of the 493 routing
# violations left after six passes of run top-r2b lay in 40 x 20 um there.
export PLACE_DENSITY        = 0.40
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7

# Buffers that timing-driven placement adds join no region either and were
# left at the region edges, so placement is driven by wire length alone and
# the repeaters come with the design repair after it.
export GPL_TIMING_DRIVEN = 0

# CLOCK TREE
# clock_trunk.tcl builds the trunk from the clk pin to the column taps, with
# a buffer at least every span (um), and the tree builder then buffers only
# the nets below the taps. clock.tcl pads the register groups to one arrival
# and repairs timing, after the SDC has been read again with the tree built.
# The stage has no SDC_FILE of its own by then.
export TOP_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_L
export TOP_TRUNK_SPAN         = 80
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# The tree's nets whose sinks read more than this (ps, SS, placement estimate)
# are split into clusters of this span (um) behind buffers of their own
# (clock.tcl). The estimate reads high: 110 ps where the routed top of run
# clean-11 read 87 ps, and 53 to 66 ps on nets that it read under 50 ps. At
# 45 ps, nine nets took a level more and the spine's latest group came 23 ps
# later (trial top-z1).
export TOP_TREE_SLEW          = 70
export TOP_TREE_CLUSTER_SPAN  = 30
export TOP_CLOCK_PAD          = BUFx2_ASAP7_75t_R
# Free registers on one leaf net are padded in groups no wider or taller than
# this (um), each with its own tree buffer (clock.tcl).
export TOP_PAD_GROUP_SPAN     = 60
# Each clock gate of the west column is copied, as this cell, so that no copy
# drives more than this many registers or registers further apart in height
# than the span in um, and the copies are fed by a buffer for
# each stretch of the column of this length in um (clock_trunk.tcl).
# In run clean-8 the RVT ICGx4 copies read up to 63.7 ps at their registers
# at SS, and the SLVT cell 45.1 ps in their place. Feeds of 22 or 23 gates
# read 62 ps, feeds of 8 or 9 gates 31 ps.
export TOP_WEST_GATE_SINKS    = 16
export TOP_WEST_GATE_SPAN     = 24
export TOP_WEST_GATE_CELL     = ICGx4_ASAP7_75t_SL
export TOP_WEST_FEED_SPAN     = 12
export TOP_WEST_EDGE_TOLERANCE = 3
# The east column's gates are copied and fed in the same way, and its
# register groups are padded to this many ps after the mean clock arrival of
# every register of the clock, midway between early and late, which is the
# mean that sign-off judges port skew against. The judged registers are the
# east column's and the scan chains' ends in the spine, which arrive with the
# spine's latest group some 30 to 40 ps after that mean at SS, so the east
# column is set a little after the mean to leave both inside the limit.
export TOP_EAST_OFFSET        = 10
# These registers are not padded (clock.tcl, early registers).
export TOP_EARLY_REGISTERS    = group_seq/limb_select*
# The copies' enable and scan enable pins hang on buffer trees of this cell
# and fanout.
export TOP_WEST_GATE_BUFFER   = BUFx8_ASAP7_75t_L
export TOP_WEST_GATE_FANOUT   = 8
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_SDC_FILE         = $(SDC_FILE)
# Clock nets are routed from M4 up. Held to M6 and M7 in trial top-k1, every
# sink took a via stack from M1 and the latest register came 724 ps after clk
# on the global routes (672 ps from M4).
export MIN_CLK_ROUTING_LAYER  = M4
# Hold is repaired with this margin (ps) on the global routes. In run clean-2,
# with 10, sign-off at FF with aged clock cells found internal paths up to
# 9.6 ps short on the routed parasitics (the scan shifts from the constant
# copies into the limb table, a west-column register into a slice copy),
# where the flow's own last report read -0.66 ps at worst.
export HOLD_SLACK_MARGIN      = 20

# ROUTING
# M8 and M9 carry only the supply. The flow's own repair after global
# routing is skipped: its design repair took 84 minutes in run top-r2 (5,039
# buffers on 2,666 nets) and 83 in trial top-x6r. Timing alone is repaired on
# the global routes by route.tcl, which the Makefile runs after this stage.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
# Both global routes assign layers by resistance. The long nets out of the
# west column (operand valid to the spine, the pass-through to the east
# column) missed setup by up to 72 ps on the global routes without it
# (trials top-t2 and top-t3), and by none with it (top-t1).
export ENABLE_RESISTANCE_AWARE = 1
# Setup margin (ps) of route.tcl's repair on the global routes.
export TOP_ROUTE_SETUP_MARGIN = 30
# Spacing (um) on M6 of the nets that cross a slice (crossing.tcl): three
# times the minimum, so that the next track on either side stays free.
export TOP_CROSSING_SPACING = 0.096

# ECO
# Setup margin in ps of the repair on the routed top (eco.tcl), as in the
# slice, whose reroute cost it up to 38 ps.
export ECO_SETUP_MARGIN = 40
# Iterations of the ECO's detailed routing (flow/common/eco_reroute.tcl)
export ECO_ROUTE_ITERATIONS = 30
# Hold margin in ps and delay cells, smallest first, of the mend on short
# branches (hold_branch.tcl)
export ECO_HOLD_BRANCH_MARGIN = 10
export ECO_HOLD_BRANCH_CELLS  = BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# FINISHING
# The slice's GDS comes from the project Makefile. Its SRAMs have no layout.
export ADDITIONAL_GDS  = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
