# Top level

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT ?= $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_FLOW_DIR
export TOP_COMMON_DIR := $(TOP_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = nra
export DESIGN_NICKNAME = nra

# Repeatable runs
export NUM_CORES = 6

# ---------------------------------------------------------------------------
# Netlist, constraints, libraries
# ---------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(TOP_ROOT)/build/nra/synth/nra.v
export SDC_FILE = $(TOP_ROOT)/constraints/nra.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# The first threshold gives the taps, ties, fill and hold buffers.
export ASAP7_USE_VT = RVT LVT SLVT

# The lane's abstract and timing views, written by make lane-views
TOP_LANE_VIEWS = $(TOP_ROOT)/build/nra/lane
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(TOP_MACRO_LEFS) $(TOP_LANE_VIEWS)/nra_lane.lef
export ADDITIONAL_LIBS = $(TOP_MACRO_LIBS) $(TOP_LANE_VIEWS)/nra_lane_slow.lib

# Repair at the slow and fast corners. The SRAMs have one typical view for
# both; the lane has a view of each corner.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(TOP_LANE_VIEWS)/nra_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(TOP_LANE_VIEWS)/nra_lane_fast.lib

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline. The lane abstract is 137.268 x 234.36 um with pins along its whole
# south edge, so the four egress queue banks must stand east of lane 3:
#   lanes 147.312 um apart from x = 10.08 (the lane and a gap of 10.044, on
#     the 0.144 um grid of M3 and M5), so lane 3 ends at 10.08 + 3 x 147.312
#     + 137.268 = 589.284
#   banks of 16.72 um with 8.64 um channels, the last flush with the core edge:
#     4 x 16.72 + 3 x 8.64 = 92.8 um, from x = 599.696 (10.4 um east of lane 3)
#     to the core edge at 692.496
#   die width 692.496 + 2.16 = 694.656
#   at 1.6:1 the height is 434.16 = 1592 rows of 0.27 + 2 x 2.16
#   die area 694.656 x 434.16 = 301,592 um2
# The lanes stand from y = 187.92, 11.88 um below the north edge, which leaves
# a band of about 178 um along the south for the top. The core edge of 2.16 um
# lies on both the row and the 48 nm M4 grid, so the banks' pins meet their
# tracks.
export DIE_AREA = 0 0 694.656 434.16
export CORE_AREA = 2.16 2.16 692.496 432.0
export TOP_LANE_X0 = 10.08
export TOP_LANE_GAP = 10
export TOP_DESC_X = 20.16
export TOP_QUEUE_CHANNEL = 8.64

# Bump columns 50 um apart from x = 22.3, centred on the die width
export TOP_BUMP_X0 = 22.3

export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
# Egress pins on the east edge, from and to these heights
export TOP_EGRESS_PINS = 90 330
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/desc_straps.tcl

# Routing capacity for the placer and the global router
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan: the synchronizers and the TAP stay out of the chains.
export SCAN_CHAINS = 8
export SCAN_FIRST_PORT = 32
export SCAN_ENABLE = scan_en
export SCAN_EXCLUDE = u_reset_sync.* u_bist.u_start_sync.* u_bist.u_done_sync.* u_tap.*

# Fences for global placement, by instance name. The ingress parser, the
# descriptor table and the dispatcher's credits stand by the ingress pins,
# where s_axis_tready is decided. The dispatcher's bus registers stand in the
# middle of the band, half way to lane 0 and lane 3, and so does the BIST
# controller, half way to the farthest collars and lanes. The packer, the
# egress queue and the gathers' slot states take the band's east end and the
# strip east of lane 3, so that m_axis_tready and the slot frees stay there,
# and the egress port's registers stand at the egress pins. The gathers' line
# registers stay free: fenced in with the packer, the crossbar of eight
# 1,024-bit slots asked for up to nine times the tracks there were.
export TOP_FENCE_OUTPUT = u_egress.g_output* u_egress.u_meta_gate* u_egress.m_axis_* u_egress.output_lane*
export TOP_FENCE_OUTPUT_WIDTH = 30
export TOP_FENCE_WEST = u_ingress.* u_desc.* u_dispatch.level_* u_dispatch.value_* u_dispatch.start_phase*
export TOP_FENCE_WEST_WIDTH = 60
export TOP_FENCE_CENTRE = u_dispatch.* u_bist.*
export TOP_FENCE_CENTRE_WIDTH = 120
export TOP_FENCE_EAST = u_egress.* u_queue* g_gather*.target* g_gather*.filling* g_gather*.slot_full* \
  g_gather*.slot_hold* g_gather*.completing* g_gather*.out_credit*
# Each lane's bus and line stages, about 1,400 flops, stand in a strip this
# deep under the lane, at about a fifth of its area, below a channel kept free
# of cells where the lane's 1,404 pins on M3 and M5 fan out
export TOP_FENCE_STAGE_DEPTH = 24
export TOP_PIN_CHANNEL = 12
# Fences stop this far short of the lanes, and this far short of the core's
# edges, where the ports' buffers stand: the placer keeps every cell that is
# not in a fence out of it
export TOP_FENCE_GAP = 2
export TOP_FENCE_EDGE = 5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The band holds about a tenth of its area in cells; a low density spreads
# them enough to leave room for the wires that cross it.
export PLACE_DENSITY = 0.40
# Global placement weights nets by timing but adds no buffers: a buffer that it
# added joined no fence and was pushed out of them, up to 250 um from its
# net. The repairs after it work on the placement with the fences off.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
# Ports whose branch to clock-gate enables gets gates of its own by the clock
# gates, with the port's buffer at its pin (port_split.tcl)
export TOP_SPLIT_PORTS = m_axis_tready
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/resize.tcl

# Repair slews to 10% under the limit. Sign-off's extracted wires read up to
# 3% over the limit on nets that the estimates after placement had passed.
export SLEW_MARGIN = 10

# Scan chains run through one clock branch after another; the ungated
# registers are split into strips of this width, about one tap's reach
export TOP_SCAN_BRANCH_WIDTH = 150

# Trees of scan_en and test_mode: leaves of 16 loads at most, in the fastest
# cells, since scan_en crosses the whole band within a core period
export TOP_TEST_TREE_PORTS = scan_en test_mode
export TOP_SCAN_ENABLE_FANOUT = 16
export TOP_SCAN_ENABLE_LEAF = BUFx4f_ASAP7_75t_SL
export TOP_SCAN_ENABLE_BRANCH = BUFx12f_ASAP7_75t_SL

# Nets that span more than 150 um after global placement, about 4,000 of
# them, route on M4 to M7. From 60 um on, 13,000 nets were held there, and the
# global route had over twice the crowded gcell edges that it had without.
export TOP_LONG_NET_SPAN = 150
export TOP_LONG_NET_LAYERS = M4-M7

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The trunk and H are built by hand; the tree builder only hangs the top's
# registers off the H, on the nets that trunk.tcl lists.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/trunk.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TOP_TAP_BUFFER = BUFx4f_ASAP7_75t_SL
# Trunk buffers at most 120 um apart. At 70 um, as first planned, the east
# cluster's gated registers came 60 ps later and over the insertion limit; a
# trunk buffer's delay hardly grows with the wire at this length. Each arm of
# the H still takes two stages of 73.7 um.
export TOP_TRUNK_SPACING = 120
export TOP_TRUNK_Y = 40
# The H runs 50 um below the lanes' south edge. At 6 um its arms shared the
# band's most crowded tracks, under the lanes' pins, and the router's detours
# there made the west arm 80 ps slower than the east one.
export TOP_H_DROP = 50
# Trees below the taps and gates: skew within a tree, and the slew aimed at
# the registers at SS, which keeps them under 60 ps at the typical corner
export TOP_TREE_SKEW = 30
export TOP_TREE_SLEW = 50
# Registers a leaf of a tree drives at most
export TOP_TREE_CLUSTER = 32
# Each tree that comes early is delayed at its root until the mean arrival of
# its registers is within the tolerance of that of the lanes' registers. A
# lane's registers count from its clock pin plus the mean of its view's
# shortest and longest clock tree paths at SS (185 and 237 ps at most). The
# delay cell has the trees' own threshold, so that the delays it adds scale
# with theirs between the corners; it adds about 15 ps at SS.
export TOP_DELAY_CELL = BUFx2_ASAP7_75t_SL
export TOP_DELAY_STEP = 15
export TOP_LANE_TREE_LATENCY = 207
export TOP_BALANCE_TOLERANCE = 15
export TOP_BALANCE_ROUNDS = 3
export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt.tcl
export SKIP_REPORT_METRICS = 1
