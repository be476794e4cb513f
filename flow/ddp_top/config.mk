# ============================================================================
# config.mk  ORFS settings of the ddp_top level
# ============================================================================

export DDP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DDP_FLOW  = $(DDP_ROOT)/flow/ddp_top
COMMON           = $(DDP_ROOT)/flow/common

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------
export DESIGN_NAME     = ddp_top
export DESIGN_NICKNAME = ddp_top
export PLATFORM        = asap7
export PLATFORM_DIR    = $(DDP_ROOT)/build/ddp_top/platform/asap7
export WORK_HOME       = $(DDP_ROOT)/build/ddp_top
export NUM_CORES       = 4

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------
# The slice's flow writes these views. DDP_SLICE_VIEWS may name another
# folder that holds ddp_slice.lef, ddp_slice_slow.lib and ddp_slice_fast.lib,
# such as the budget views of the placed slice.
export DDP_SLICE_VIEWS ?= $(DDP_ROOT)/build/ddp_slice/views
export SLICE_LEF        = $(DDP_SLICE_VIEWS)/ddp_slice.lef
export SLICE_SLOW_LIB   = $(DDP_SLICE_VIEWS)/ddp_slice_slow.lib
export SLICE_FAST_LIB   = $(DDP_SLICE_VIEWS)/ddp_slice_fast.lib
export SLICE_GDS       ?= $(DDP_ROOT)/build/ddp_slice/results/asap7/ddp_slice/eco/6_final.gds
export ADDITIONAL_LEFS  = $(SLICE_LEF)
export ADDITIONAL_LIBS  = $(SLICE_SLOW_LIB)
export ADDITIONAL_GDS   = $(SLICE_GDS)
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The slice comes in as its Liberty cell, so only the spine's own modules
# are read.
TOP_MODULES = ddp_pkg ddp_top ddp_xbar_fifo ddp_xbar_arbiter ddp_xbar ddp_verdict_return ddp_timebase ddp_spine_regs \
              ddp_ring_node ddp_ring_agent ddp_reset_sync ddp_replication_pipe \
              ddp_sync ddp_clock_gate
export VERILOG_FILES ?= $(foreach module,$(TOP_MODULES),$(DDP_ROOT)/rtl/$(module).sv)

export DDP_CONSTRAINTS        = $(DDP_ROOT)/constraints
export SDC_FILE               = $(DDP_CONSTRAINTS)/ddp_top_func.sdc
export DESIGN_SDC_FILE        = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export CORNER         = WC
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)

# The platform assigns DONT_USE_CELLS after this file, so the list is forced.
# DFFHQx4 has no scan twin, and the RTL instantiates the ICG.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------
export LAYER_PARASITICS_FILE = $(DDP_FLOW)/set_rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two rows of four slices around the spine band. The outline follows the
# slice's LEF size, so a new slice outline moves the whole floorplan.
export DDP_EDGE_X    = 12
export DDP_EDGE_Y    = 10
export DDP_SLICE_GAP = 10
export DDP_BAND      = 80
export DDP_CORE_GAP  = 1.08

SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_LEF) 2>/dev/null)
DIE_WIDTH  := $(shell awk 'BEGIN {printf "%.3f", 2 * $(DDP_EDGE_X) + 4 * $(word 1,$(SLICE_SIZE)) + 3 * $(DDP_SLICE_GAP)}')
DIE_HEIGHT := $(shell awk 'BEGIN {printf "%.3f", 2 * $(DDP_EDGE_Y) + 2 * $(word 2,$(SLICE_SIZE)) + $(DDP_BAND)}')
CORE_TOP   := $(shell awk 'BEGIN {printf "%.3f %.3f", $(DIE_WIDTH) - $(DDP_CORE_GAP), $(DIE_HEIGHT) - $(DDP_CORE_GAP)}')

export DIE_AREA             = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA            = $(DDP_CORE_GAP) $(DDP_CORE_GAP) $(CORE_TOP)
export FOOTPRINT_TCL        = $(DDP_FLOW)/place_pins.tcl
export POST_FLOORPLAN_TCL   = $(COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(DDP_FLOW)/place_slices.tcl
export POST_MACRO_PLACE_TCL = $(DDP_FLOW)/spine_regions.tcl
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export PDN_TCL              = $(DDP_FLOW)/pdn.tcl

# Spine regions: replication stages fenced at the ends, the crossbar and
# verdict return over their slices' columns, the rest at the middle
export DDP_PORT_STRIP   = 6
export DDP_REP_WIDTH    = 30
export DDP_MIDDLE_WIDTH = 200

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PLACE_DENSITY         = 0.35
# The placer gives cells outside the spine regions only the channels and
# end strips, so buffers kept from its timing-driven repair ended there
# (1,404 of 8,098 in the 6 um end strips in T23a, one crossbar net taken
# to both ends of the die). Its repair stays virtual, and repair_design
# buffers the placed nets. The routability mode is off, because its
# congestion map counted 35.5% of the tiles overflowed whatever the spine
# cells did, and its inflation stalled the middle region (T22, GPL-0305).
export GPL_KEEP_OVERFLOW      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL  = $(COMMON)/tie_split.tcl
export DDP_TIE_CELLS         = $(TIELO_CELL_AND_PORT) $(TIEHI_CELL_AND_PORT)
export DDP_TIE_SEPARATION    = $(TIE_SEPARATION)
export POST_GLOBAL_PLACE_TCL = $(DDP_FLOW)/release_middle.tcl
export PRE_RESIZE_TCL        = $(DDP_FLOW)/pre_resize.tcl
# Long M4 wires in busy channels extract at 0.217 fF/um against the layer's
# mean of 0.186 (runs/top_rc.rst), which a per-layer estimate cannot follow,
# so repair keeps 20% of the slew and capacitance limits in hand.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The slices' clk pins get their own H-tree after the register tree, and
# port budgets follow the built trees, so the SDC is read again after them.
export DDP_CLOCK_BUFFER       = BUFx12_ASAP7_75t_SL
export DDP_TREE_INVERTER      = INVx13_ASAP7_75t_SL
export DDP_TREE_SEGMENT       = 100
# The slices are balanced ahead of the registers' mean, because routing
# delays their H-tree by about 35 ps at SS and 25 ps at FF against the
# placement estimate (T11 to T12e), and the tree is mostly wire, which
# slows less than the register tree's buffers from FF to SS.
export DDP_SLICE_CLOCK_LEAD   = 45
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels \
                                -distance_between_buffers 60 -buf_list $(DDP_CLOCK_BUFFER)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DDP_FLOW)/pre_cts.tcl
export DDP_LEAF_GAP           = 50
# Post-route clock trim (slice_clock_trim.tcl): routed T13 read its slices
# 53 to 56 ps later at FF than at SS from the registers' mean, so the
# columns aim at -27 ps at SS. A leaf more than 12 ps early gets a delay
# stage of about 20 ps: routed T13 and T13e have late leaves up to +28 ps
# (T13) that a trim cannot speed up, so the early side is held to -12 ps.
export DDP_SLICE_CLOCK_TARGET = -27
export DDP_LEAF_WINDOW        = 12
export DDP_TRIM_STAGE_PS      = 24
export DDP_FLOW_MARGINS       = $(DDP_FLOW)/slice_margins.tcl
export POST_CTS_TCL           = $(DDP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
# Repair of every failing endpoint at global route ran past 20 minutes,
# mostly on the streams' feed-throughs under the budget views, so it stops
# at the worst 20%.
export TNS_END_PERCENT        = 20
# T12's worst crossbar path read +39 ps at global route and -143 ps after
# extraction, since its 95 um runs between repeaters went on M2.
export SETUP_SLACK_MARGIN     = 30

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# T19's route held two markers from iteration 17 to 32, 25 minutes on the
# clean run's critical path. The first repair pass routes the nets of any
# marker left again (ECO_DRC), so the route stops after 16 iterations.
export DETAILED_ROUTE_END_ITERATION = 16

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(DDP_FLOW)/netlist_names.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The flow's metric reports took 13 of the 14 minutes of each final report
# step (T13g), and sign-off makes its own.
export SKIP_REPORT_METRICS = 1
