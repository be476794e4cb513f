# ============================================================================
# config.mk  Flow settings of the ddp_slice partition
# ============================================================================

DDP_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))/../..)
DDP_BUILD := $(DDP_ROOT)/build/ddp_slice
SLICE_DIR := $(DDP_ROOT)/flow/ddp_slice
COMMON    := $(DDP_ROOT)/flow/common

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------
export DESIGN_NAME     = ddp_slice
export DESIGN_NICKNAME = ddp_slice
export PLATFORM        = asap7
export PLATFORM_DIR    = $(DDP_BUILD)/platform/asap7
export WORK_HOME       = $(DDP_BUILD)
export NUM_CORES       = 8

SLICE_MODULES = ddp_pkg ddp_slice ddp_rx_if ddp_hdr_mask ddp_hash ddp_fcs_check \
                ddp_frame_buf ddp_lookup_queue ddp_shard ddp_scoreboard ddp_sweep \
                ddp_verdict_table ddp_egress ddp_fcs_gen ddp_slice_regs \
                ddp_sram_sp256x64 ddp_sram_tp64x64 ddp_clock_gate ddp_sync

export VERILOG_FILES   = $(foreach module,$(SLICE_MODULES),$(DDP_ROOT)/rtl/$(module).sv)
export SDC_FILE        = $(DDP_ROOT)/constraints/ddp_slice_flow.sdc
export DESIGN_SDC_FILE = $(SDC_FILE)

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(MACRO_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# Synthesis maps at the slow corner to RVT and LVT only. SLVT is left to
# timing repair, which sees both corners: mapped freely, a third of the
# cells came out SLVT, above the 25% cap.
export CORNER         = WC
export ASAP7_USE_VT   = RVT LVT
export CORNERS        = slow fast
SLVT_SLOW_LIBS        = $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
SLVT_FAST_LIBS        = $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLVT_SLOW_LIBS) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLVT_FAST_LIBS) $(MACRO_LIBS)

# The typical corner serves the timing views only.
SLVT_TYPICAL_LIBS        = $(subst PLACEHOLDER,SL,$(TC_NLDM_LIB_FILES_T))
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLVT_TYPICAL_LIBS) $(MACRO_LIBS)

# The platform assigns DONT_USE_CELLS after this file, so the list is
# forced here. DFFHQx4 has no scan twin, and the RTL instantiates the ICG.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE         :=
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core sized for 52% utilization at placement, inside a 1.08 um margin
export DIE_AREA            = 0 0 186.57 154.44
export CORE_AREA           = 1.08 1.08 185.49 153.36
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 1.08 0.54
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export IO_CONSTRAINTS      = $(SLICE_DIR)/io_constraints.tcl
export PDN_TCL             = $(SLICE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(COMMON)/scan_swap.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON)/scan_stitch.tcl
# Tie loads get their own tie cells after global placement
# (runs/slice_boundary.rst, section 6).
export POST_GLOBAL_PLACE_TCL         = $(SLICE_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL         = $(COMMON)/supply_connect.tcl
export SCAN_CHAINS                   = 16

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# One LVT buffer size for the whole tree, sized against M5 wires. The SRAM
# clock pins join the register tree after it is built (pre_cts.tcl,
# post_cts.tcl). The hold margin covers the 4 to 6 ps by which hold inside
# a block reads worse in flat timing at the top.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SLICE_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(SLICE_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
# Timing repair swaps some cells to SLVT, whose rows then need SLVT fill.
# The platform adds the LVT fill itself.
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/pre_grt.tcl
export FILL_CELLS           = $(addsuffix R,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))

# S15's route held 34 to 62 markers in the rx corner from iteration 25 on,
# and its 41st iteration alone ran over 33 minutes on few threads. The
# repair routes the nets of any marker left again (ECO_DRC), so the route
# stops after 20 iterations.
export DETAILED_ROUTE_END_ITERATION = 20

# The repair routes again only the nets of the cells that it changed. With
# those of every cell within 1 um as well, S15e took the wires of 4,228
# nets around 95 cells, many in the crowded rx corner, and its route still
# held 6,015 markers after five iterations (55 minutes). A pin left
# without access (DRT-1231) restarts the route with its cell's neighbours.
export ECO_NEIGHBOUR_REACH = 0
export ECO_PRE_REPAIR_TCL  = $(SLICE_DIR)/hold_cells.tcl
# S16e's patched route stopped on DRT-1231 at untouched scan pins in the
# second iteration of each restart, so the repair routes every net again
# from its guides, as the base route did in 46 minutes without a marker.
export ECO_ROUTE_ALL       = 1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1
