# ============================================================================
# Makefile  Build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

ROOT          := $(CURDIR)
SLICE_CONFIG  := $(ROOT)/flow/ddp_slice/config.mk
TOP_CONFIG    := $(ROOT)/flow/ddp_top/config.mk
SLICE_RESULTS := $(ROOT)/build/ddp_slice/results/asap7/ddp_slice/base
TOP_RESULTS   := $(ROOT)/build/ddp_top/results/asap7/ddp_top/base
SLICE_BUDGET  := $(ROOT)/build/ddp_top/slice_views
SLICE_VIEWS   := $(ROOT)/build/ddp_slice/views
SLICE_GP      := $(SLICE_RESULTS)/3_3_place_gp.odb
SLICE_PLACED  := $(SLICE_RESULTS)/3_place.odb
SLICE_ROUTED  := $(SLICE_RESULTS)/6_final.odb
SLICE_LAYOUT  ?= eco2
SLICE_LAYDIR  := $(ROOT)/build/ddp_slice/results/asap7/ddp_slice/$(SLICE_LAYOUT)
SLICE_FINAL   := $(SLICE_LAYDIR)/6_final.odb
SLICE_OUT     := build/signoff/$(if $(filter base,$(SLICE_LAYOUT)),slice_full,slice_$(SLICE_LAYOUT))
SLICE_RUN     := make -s --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) run

.PHONY: all check check-model check-unit check-function check-slice-place check-top-floorplan \
        check-early check-scripts model slice-place slice-route slice-eco slice-eco2 slice-signoff \
        slice-views slice-budget-views check-slice-final top-synth \
        top-floorplan top-place top-cts top-grt top-route top-final top-eco top-eco2 top-eco3 top-gds-image top-bumps top-signoff \
        check-top-final top-image clean

all: slice-place top-place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# CI has no routed slice, so the top's early run takes the slice's budget views.
check: check-model check-unit check-function check-slice-place check-top-floorplan check-early check-scripts

check-model:
	python3 -m unittest model.test_ddp_ref

check-unit:
	THREADS=2 scripts/run_unit.sh

check-function:
	signoff run signoff/ddp_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_top_function
	signoff run signoff/ddp_slice.toml --only lock,design,bench,coverage --out build/signoff/ci_slice_function
	scripts/xcheck.sh

# Global placement is checked after legalization, where halos and rows hold.
check-slice-place:
	flow/run.sh ddp_slice place NUM_CORES=$(THREADS)
	$(SLICE_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_place_health.tcl \
	  CHECK_DB=$(SLICE_PLACED) CHECK_SDC=constraints/ddp_slice_func.sdc

check-top-floorplan: slice-budget-views
	flow/run.sh ddp_top floorplan NUM_CORES=$(THREADS) DDP_SLICE_VIEWS=$(SLICE_BUDGET)

check-early:
	signoff run signoff/ddp_slice.toml --early $(SLICE_PLACED) --out build/signoff/ci_slice_early
	signoff run signoff/ddp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D slice_views=$(SLICE_BUDGET) \
	  --out build/signoff/ci_top_early

check-scripts:
	scripts/check_slvt.tcl $(SLICE_PLACED)
	scripts/check_utilization.tcl $(SLICE_PLACED)
	scripts/check_floorplan_slice.tcl $(SLICE_PLACED)
	scripts/check_channels.sh $(TOP_RESULTS)/2_floorplan.odb
	CHECK_SCAN=0 scripts/check_floorplan_top.sh $(TOP_RESULTS)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
model:
	mkdir -p build/model
	for m in shard_pipeline lookup_messages; do \
	  rumur --threads 2 model/$$m.m --output build/model/$$m.c && \
	  cc -O2 -mcx16 -o build/model/$$m build/model/$$m.c -lpthread && \
	  timeout 300 build/model/$$m || exit 1; \
	done

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
slice-place:
	flow/run.sh ddp_slice place NUM_CORES=$(THREADS)

slice-route:
	flow/run.sh ddp_slice finish NUM_CORES=$(THREADS)

$(SLICE_ROUTED):
	flow/run.sh ddp_slice finish NUM_CORES=$(THREADS)

# Post-route repair against sign-off's extraction of the base layout, into
# the flow variant eco.
# SLICE_LAYOUT selects the layout that the targets below take. Hold inside
# the slice reads 4 to 6 ps worse in the top's flat timing than alone, so
# the repair keeps 12 ps of hold in hand.
# Signal nets in the base route's markers are routed again as well.
# The router stops on this flop's pins (DRT-1231) unless its wires are
# routed again too. The dollar is doubled twice, for this make and for the
# flow's, which would read $_ as the shell's variable.
ECO_REROUTE ?= request_entry\[307\]$$$$_DFFE_PP_

slice-eco: $(SLICE_ROUTED) $(ROOT)/build/signoff/slice_full/parasitics/SS.spef
	flow/common/eco_run.sh $(ROOT)/build/ddp_slice/logs/asap7/ddp_slice/eco $(ROOT)/build/ddp_slice/results/asap7/ddp_slice/eco \
	  make -s --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) FLOW_VARIANT=eco \
	  NUM_CORES=$(THREADS) ECO_REROUTE='$(ECO_REROUTE)' ECO_HOLD_MARGIN=12 \
	  ECO_DB=$(SLICE_ROUTED) ECO_SPEF_SLOW=$(ROOT)/build/signoff/slice_full/parasitics/SS.spef \
	  ECO_SPEF_FAST=$(ROOT)/build/signoff/slice_full/parasitics/FF.spef \
	  ECO_DRC=$(ROOT)/build/ddp_slice/reports/asap7/ddp_slice/base/5_route_drc.rpt
	make -s --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) FLOW_VARIANT=eco do-6_report do-gds

$(ROOT)/build/ddp_slice/results/asap7/ddp_slice/eco/6_final.odb: $(SLICE_ROUTED)
	$(MAKE) slice-eco

# Only the base layout's extraction is used, so its run stops there.
$(ROOT)/build/signoff/slice_full/parasitics/SS.spef: $(SLICE_ROUTED)
	signoff run signoff/ddp_slice.toml -D layout=base --only parasitics --out build/signoff/slice_full
	test -s $@

# A second pass only swaps threshold voltages and sizes slew drivers, on
# the first pass's extraction, and keeps every other wire: the first pass
# routes every net again, and S16e read -17.8 ps of setup at sign-off
# where its repair had ended at +10.1 ps.
SLICE_ECO_SPEF = $(ROOT)/build/signoff/slice_eco/parasitics
SLICE_ECO_DIR  = $(ROOT)/build/ddp_slice/results/asap7/ddp_slice/eco

slice-eco2: $(SLICE_ECO_DIR)/6_final.odb $(SLICE_ECO_SPEF)/SS.spef
	flow/common/eco_run.sh $(ROOT)/build/ddp_slice/logs/asap7/ddp_slice/eco2 $(ROOT)/build/ddp_slice/results/asap7/ddp_slice/eco2 \
	  make -s --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) FLOW_VARIANT=eco2 \
	  NUM_CORES=$(THREADS) ECO_HOLD_MARGIN=12 ECO_SIZE_ONLY=1 ECO_ROUTE_ALL=0 \
	  ECO_DB=$(SLICE_ECO_DIR)/6_final.odb ECO_SPEF_SLOW=$(SLICE_ECO_SPEF)/SS.spef \
	  ECO_SPEF_FAST=$(SLICE_ECO_SPEF)/FF.spef \
	  ECO_DRC=$(ROOT)/build/ddp_slice/reports/asap7/ddp_slice/eco/5_route_drc.rpt
	make -s --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) FLOW_VARIANT=eco2 do-6_report do-gds

$(ROOT)/build/ddp_slice/results/asap7/ddp_slice/eco2/6_final.odb: $(SLICE_ECO_DIR)/6_final.odb
	$(MAKE) slice-eco2

$(SLICE_ECO_SPEF)/SS.spef: $(SLICE_ECO_DIR)/6_final.odb
	signoff run signoff/ddp_slice.toml -D layout=eco --only parasitics --out build/signoff/slice_eco
	test -s $@

slice-signoff: $(SLICE_FINAL)
	signoff run signoff/ddp_slice.toml -D layout=$(SLICE_LAYOUT) $(SIGNOFF_FLAGS) --out $(SLICE_OUT)

# Abstract and Liberty views of the routed slice, one session a corner
slice-views: $(SLICE_FINAL)
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typical fast; do \
	  $(SLICE_RUN) RUN_SCRIPT=$(ROOT)/flow/ddp_slice/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(SLICE_VIEWS) VIEWS_DB=$(SLICE_FINAL) \
	    VIEWS_SPEF=$(SLICE_LAYDIR)/6_final.spef VIEWS_SDC=constraints/ddp_slice_views.sdc || exit 1; \
	done
	for view in ddp_slice.lef ddp_slice_slow.lib ddp_slice_typical.lib ddp_slice_fast.lib; do \
	  test -s $(SLICE_VIEWS)/$$view || { echo "error: no $(SLICE_VIEWS)/$$view"; exit 1; }; \
	done

# The project's own checks of the routed slice
check-slice-final: $(SLICE_FINAL)
	scripts/check_slvt.tcl $(SLICE_FINAL)
	scripts/check_utilization.tcl $(SLICE_FINAL)
	scripts/check_floorplan_slice.tcl $(SLICE_FINAL)
	for corner in slow fast; do \
	  $(SLICE_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$$corner \
	    CHECK_DB=$(SLICE_FINAL) CHECK_SPEF=$(SLICE_LAYDIR)/6_final.spef \
	    CHECK_SDC=constraints/ddp_slice_func.sdc CHECK_CORNER=$$corner || exit 1; \
	done

# Budget views of the slice for the top, from the slice's placed abstract
slice-budget-views: $(SLICE_GP)
	mkdir -p $(SLICE_BUDGET)
	$(SLICE_RUN) RUN_SCRIPT=$(ROOT)/flow/ddp_top/slice_abstract.tcl \
	  SLICE_DB=$(SLICE_GP) SLICE_LEF_OUT=$(SLICE_BUDGET)/ddp_slice.lef
	python3 flow/ddp_top/slice_budget_lib.py $(SLICE_BUDGET)/ddp_slice.lef $(SLICE_BUDGET)

$(SLICE_GP):
	flow/run.sh ddp_slice $(SLICE_GP) NUM_CORES=$(THREADS)

top-place: $(if $(wildcard $(SLICE_VIEWS)/ddp_slice_fast.lib),,slice-budget-views)
	flow/run.sh ddp_top place NUM_CORES=$(THREADS) DDP_SLICE_VIEWS=$(TOP_FLOW_VIEWS)

# ----------------------------------------------------------------------------
# Top layout and sign-off
# ----------------------------------------------------------------------------
# The top takes the slice's own views once they exist, else its budget views.
TOP_VIEWS = $(if $(wildcard $(SLICE_VIEWS)/ddp_slice_fast.lib),$(SLICE_VIEWS),$(SLICE_BUDGET))
# The top's flow to GDS may take other views of the routed slice, such as
# those of its layout before repair (make signoff places the top on them
# while the slice's repair runs). The repair passes and sign-off take
# TOP_VIEWS. The views must stay the same through the flow's stages, since
# the flow remakes every stage from synthesis when a library is newer.
TOP_FLOW_VIEWS ?= $(TOP_VIEWS)
TOP_FLOW  = flow/run.sh ddp_top
TOP_LAYOUT ?= eco3
TOP_LAYDIR = $(ROOT)/build/ddp_top/results/asap7/ddp_top/$(TOP_LAYOUT)
TOP_FINAL  = $(TOP_LAYDIR)/6_final.odb
TOP_OUT   = build/signoff/$(if $(filter base,$(TOP_LAYOUT)),top_full,top_$(TOP_LAYOUT))
TOP_SPEF  = $(TOP_OUT)/parasitics

top-cts:
	$(TOP_FLOW) cts NUM_CORES=$(THREADS) DDP_SLICE_VIEWS=$(TOP_FLOW_VIEWS)

top-grt:
	$(TOP_FLOW) grt NUM_CORES=$(THREADS) DDP_SLICE_VIEWS=$(TOP_FLOW_VIEWS)

top-route:
	$(TOP_FLOW) route NUM_CORES=$(THREADS) DDP_SLICE_VIEWS=$(TOP_FLOW_VIEWS)

# The GDS merge takes the routed slice of the chosen layout. The base
# layout's final report leaves out the flow's IR analysis (10.7 minutes
# with it, 1.1 without, on the run's critical path), since sign-off judges
# the drop on the layout after repair.
top-final:
	$(TOP_FLOW) finish NUM_CORES=$(THREADS) DDP_SLICE_VIEWS=$(TOP_FLOW_VIEWS) SLICE_GDS=$(SLICE_LAYDIR)/6_final.gds \
	  PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=

# Post-route repair of the top against sign-off's extraction of the layout
# before it: the clock trimmed on extracted wires, slew, setup and hold,
# and the nets of the router's markers routed again. Tie loads already have
# their own cells from before global placement. The first pass repairs the
# base layout into the flow variant eco, the second repairs eco into eco2
# against eco's own extraction, since the first pass times the nets it
# adds without parasitics (T13e: +10.2 ps in the repair, -65.0 ps at
# sign-off).
# The second pass does the same on a smaller scale (T14f: +10.3 ps, -9.2
# ps), so a third pass sizes cells only, on eco2's extraction, into eco3.
# The second pass sizes cells only as well when eco's extraction is near
# closure.
# The passes' final reports leave out the flow's IR analysis, since
# sign-off judges the drop.
# $(call top_eco_pass,variant,layout before,its extraction,reroute list,settings)
TOP_ECO_TNS  ?= 100
TOP_DIR       = $(ROOT)/build/ddp_top/results/asap7/ddp_top
define top_eco_pass
	flow/common/eco_run.sh $(ROOT)/build/ddp_top/logs/asap7/ddp_top/$(1) $(TOP_DIR)/$(1) \
	  make -s --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) FLOW_VARIANT=$(1) NUM_CORES=$(THREADS) \
	  DDP_SLICE_VIEWS=$(TOP_VIEWS) ECO_DB=$(TOP_DIR)/$(2)/6_final.odb \
	  ECO_SPEF_SLOW=$(3)/SS.spef ECO_SPEF_FAST=$(3)/FF.spef \
	  ECO_TNS_PERCENT=$(TOP_ECO_TNS) ECO_REROUTE='$(4)' $(5) \
	  ECO_DRC=$(ROOT)/build/ddp_top/reports/asap7/ddp_top/$(2)/5_route_drc.rpt
	$(TOP_FLOW) do-6_report do-gds FLOW_VARIANT=$(1) NUM_CORES=$(THREADS) DDP_SLICE_VIEWS=$(TOP_VIEWS) \
	  SLICE_GDS=$(SLICE_LAYDIR)/6_final.gds PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=
endef

# Only the extraction of the layouts before a pass is used, so their runs
# stop there.
TOP_BASE_SPEF = $(ROOT)/build/signoff/top_full/parasitics
TOP_ECO_SPEF  = $(ROOT)/build/signoff/top_eco/parasitics
TOP_ECO2_SPEF = $(ROOT)/build/signoff/top_eco2/parasitics
# As in the slice, the router stopped on these flops' pins (DRT-1231) in T13e.
TOP_ECO_REROUTE  ?= u_rep_west/data_out\[115\]$$$$_DFF_P_ u_ring/u_agent/rdata_q\[54\]$$$$_DFF_P_
TOP_ECO2_REROUTE ?=
TOP_ECO3_REROUTE ?=

TOP_CLOCK_TRIM = ECO_PRE_REPAIR_TCL=$(ROOT)/flow/ddp_top/slice_clock_trim.tcl

top-eco: $(TOP_RESULTS)/6_final.odb $(TOP_BASE_SPEF)/SS.spef
	$(call top_eco_pass,eco,base,$(TOP_BASE_SPEF),$(TOP_ECO_REROUTE),$(TOP_CLOCK_TRIM))

top-eco2: $(TOP_DIR)/eco/6_final.odb $(TOP_ECO_SPEF)/SS.spef
	$(call top_eco_pass,eco2,eco,$(TOP_ECO_SPEF),$(TOP_ECO2_REROUTE),$(TOP_CLOCK_TRIM) ECO_SIZE_ONLY=auto)

# The third pass also puts a delay buffer ahead of each slice pin in
# TOP_ECO3_HOLD_PINS (flow/ddp_top/pin_hold.tcl), where flat timing of
# T24g missed hold at FF.
TOP_ECO3_HOLD_PINS ?= u_slice_7/tx_ready u_slice_0/tx_ready u_slice_3/tx_ready
TOP_PIN_HOLD = ECO_PRE_REPAIR_TCL=$(ROOT)/flow/ddp_top/pin_hold.tcl ECO_HOLD_CELL=BUFx2_ASAP7_75t_R \
  ECO_HOLD_PINS='$(TOP_ECO3_HOLD_PINS)'

top-eco3: $(TOP_DIR)/eco2/6_final.odb $(TOP_ECO2_SPEF)/SS.spef
	$(call top_eco_pass,eco3,eco2,$(TOP_ECO2_SPEF),$(TOP_ECO3_REROUTE),ECO_SIZE_ONLY=1 $(TOP_PIN_HOLD))

$(TOP_BASE_SPEF)/SS.spef: $(TOP_RESULTS)/6_final.odb
	signoff run signoff/ddp_top.toml -D layout=base --only parasitics --out build/signoff/top_full
	test -s $@

$(TOP_ECO_SPEF)/SS.spef: $(TOP_DIR)/eco/6_final.odb
	signoff run signoff/ddp_top.toml -D layout=eco --only parasitics --out build/signoff/top_eco
	test -s $@

$(TOP_ECO2_SPEF)/SS.spef: $(TOP_DIR)/eco2/6_final.odb
	signoff run signoff/ddp_top.toml -D layout=eco2 --only parasitics --out build/signoff/top_eco2
	test -s $@

$(TOP_DIR)/eco/6_final.odb: $(TOP_RESULTS)/6_final.odb
	$(MAKE) top-eco

$(TOP_DIR)/eco2/6_final.odb: $(TOP_DIR)/eco/6_final.odb
	$(MAKE) top-eco2

$(TOP_DIR)/eco3/6_final.odb: $(TOP_DIR)/eco2/6_final.odb
	$(MAKE) top-eco3

$(TOP_RESULTS)/6_final.odb:
	$(MAKE) top-final

# Picture of the routed top with its slices, for the README
top-gds-image: $(TOP_FINAL)
	mkdir -p build/ddp_top/images
	$(PYTHON_EXE) flow/ddp_top/gds_image.py $(TOP_LAYDIR)/6_final.gds build/ddp_top/images/top_gds.png
	$(PYTHON_EXE) flow/ddp_top/gds_image.py $(TOP_LAYDIR)/6_final.gds build/ddp_top/images/top_gds_small.png 840 431

# IR source points of the bumps, from the floorplan's M9 straps
top-bumps:
	python3 flow/ddp_top/bump_sources.py $(TOP_RESULTS)/2_floorplan.odb signoff/ddp_top.toml

top-signoff: $(TOP_FINAL)
	signoff run signoff/ddp_top.toml -D layout=$(TOP_LAYOUT) -D slice_layout=$(SLICE_LAYOUT) $(SIGNOFF_FLAGS) --out $(TOP_OUT)

# The project's own checks of the routed top, on sign-off's parasitics
check-top-final:
	scripts/check_slvt.tcl $(TOP_FINAL)
	scripts/check_channels.sh $(TOP_FINAL)
	scripts/check_floorplan_top.sh $(TOP_FINAL)
	for corner in slow fast; do \
	  DDP_SLICE_VIEWS=$(TOP_VIEWS) scripts/check_clock_tree_top.tcl $(TOP_FINAL) $$corner \
	    $(TOP_SPEF)/$$([ $$corner = slow ] && echo SS || echo FF).spef || exit 1; \
	done

top-image:
	DDP_SLICE_VIEWS=$(TOP_VIEWS) $(PYTHON_EXE) flow/ddp_top/layout_image.py $(TOP_FINAL) build/ddp_top/images

# ----------------------------------------------------------------------------
# Scan shift simulation and flat timing (outside CI)
# ----------------------------------------------------------------------------
.PHONY: scan-flush scan-flush-bad flat-sta flat-sta-bad

SLICE_FINAL_V     ?= $(SLICE_LAYDIR)/6_final.v
TOP_FINAL_V       ?= $(TOP_LAYDIR)/6_final.v
SCAN_BAD_NETLIST  ?= $(SLICE_FINAL_V)
FLAT_STA_BAD_SPEF ?= $(SLICE_OUT)/parasitics/SS.spef
FLAT_STA_RUN       = timeout 3600 sta -no_splash -threads 3 -exit scripts/flat_sta.tcl

# The top's flush runs all eight slice netlists inside it.
scan-flush:
	scripts/scan_flush.sh --out build/scan/ddp_slice_final $(SLICE_FINAL_V)
	scripts/scan_flush.sh --slice $(SLICE_FINAL_V) --out build/scan/ddp_top_final $(TOP_FINAL_V)

# Passes only when the flush fails on two crossed chains.
scan-flush-bad:
	mkdir -p build/scan/bad
	tests/cases/scan_chain_fault.py swap $(SCAN_BAD_NETLIST) build/scan/bad/ddp_slice_swap.v
	if scripts/scan_flush.sh --out build/scan/bad/swap build/scan/bad/ddp_slice_swap.v \
	     > build/scan/bad/swap.log 2>&1; then \
	  echo "scan-flush-bad: the crossed chains passed"; exit 1; \
	fi
	grep -E '^scan flush: [0-9]+ of [0-9]+ chains pass' build/scan/bad/swap/simulation.log
	grep FAIL build/scan/bad/swap.log

# Flat timing reads each level's netlist and extraction from its sign-off
# run, the SS or FF file by corner, so the top's run must exist.
FLAT_STA_SLICE_RUN ?= $(SLICE_OUT)
FLAT_STA_TOP_RUN   ?= $(TOP_OUT)

flat-sta:
	mkdir -p build/flat_sta
	for mode in func shift; do \
	  for corner in slow fast; do \
	    spef=$$([ $$corner = slow ] && echo SS || echo FF); \
	    FLAT_STA_MODE=$$mode FLAT_STA_CORNER=$$corner \
	    FLAT_STA_SLICE_NETLIST=$(FLAT_STA_SLICE_RUN)/layout/final.v \
	    FLAT_STA_TOP_NETLIST=$(FLAT_STA_TOP_RUN)/layout/final.v \
	    FLAT_STA_SLICE_SPEF=$(FLAT_STA_SLICE_RUN)/parasitics/$$spef.spef \
	    FLAT_STA_TOP_SPEF=$(FLAT_STA_TOP_RUN)/parasitics/$$spef.spef \
	      $(FLAT_STA_RUN) > build/flat_sta/$${mode}_$$corner.log 2>&1 \
	      || { tail -3 build/flat_sta/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat build/flat_sta/{func,shift}_{slow,fast}/summary.txt > build/flat_sta/summary.txt
	test "$$(grep -c '^verdict pass$$' build/flat_sta/summary.txt)" = 4 \
	  || { grep '^verdict' build/flat_sta/summary.txt; exit 1; }

# Passes only when flat timing stops on a slice SPEF that lost most nets.
flat-sta-bad:
	mkdir -p build/flat_sta/bad
	tests/cases/flat_sta_spef_cut.py $(FLAT_STA_BAD_SPEF) build/flat_sta/bad/ddp_slice_cut.spef
	if FLAT_STA_SLICE_SPEF=build/flat_sta/bad/ddp_slice_cut.spef FLAT_STA_OUT=build/flat_sta/bad/func_slow \
	     FLAT_STA_SLICE_NETLIST=$(FLAT_STA_SLICE_RUN)/layout/final.v \
	     FLAT_STA_TOP_NETLIST=$(FLAT_STA_TOP_RUN)/layout/final.v \
	     FLAT_STA_TOP_SPEF=$(FLAT_STA_TOP_RUN)/parasitics/SS.spef \
	     $(FLAT_STA_RUN) > build/flat_sta/bad/func_slow.log 2>&1; then \
	  echo "flat-sta-bad: the cut SPEF passed"; exit 1; \
	fi
	grep 'flat_sta: FAIL, the SPEF leaves' build/flat_sta/bad/func_slow.log

# ----------------------------------------------------------------------------
# Hand-off views and the whole sign-off (outside CI)
# ----------------------------------------------------------------------------
# handoff collects what chip integration receives for each level: the final
# database, GDS (the top's with its slices), LEF, Liberty at SS, TT and FF,
# netlist, sign-off's extraction a corner, and a stand-alone SDC for each
# mode and corner. The budgets count from the register nearest the mean
# clock arrival, which differs by corner, so each corner has its own SDC.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
HANDOFF       := $(ROOT)/build/handoff
TOP_OWN_VIEWS := $(ROOT)/build/ddp_top/views
CORNER_TAGS   := slow:SS typical:TT fast:FF

.PHONY: handoff handoff-check handoff-sdc-bad top-views memory-map signoff

# Abstract and Liberty views of the routed top, one session a corner
top-views: $(TOP_FINAL)
	mkdir -p $(TOP_OWN_VIEWS)
	for view in $(CORNER_TAGS); do \
	  corner=$${view%:*}; \
	  make -s --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) run \
	    RUN_SCRIPT=$(ROOT)/flow/ddp_top/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner NUM_CORES=2 \
	    DDP_SLICE_VIEWS=$(SLICE_VIEWS) VIEW_CORNER=$$corner VIEWS_DIR=$(TOP_OWN_VIEWS) \
	    VIEWS_DB=$(TOP_FINAL) VIEWS_SPEF=$(ROOT)/$(TOP_SPEF)/$${view#*:}.spef \
	    VIEWS_SDC=$(ROOT)/constraints/ddp_top_views.sdc || exit 1; \
	done
	scripts/check_top_views.tcl $(TOP_OWN_VIEWS) $(TOP_LAYDIR)

# Macro placement table of the memory map, from the final slice
memory-map: $(SLICE_FINAL)
	scripts/memory_map.tcl $(SLICE_FINAL) doc/memory_map_layout.rst

handoff:
	mkdir -p $(HANDOFF)/ddp_slice $(HANDOFF)/ddp_top
	cp $(SLICE_LAYDIR)/6_final.odb $(SLICE_LAYDIR)/6_final.gds $(SLICE_LAYDIR)/6_final.v $(HANDOFF)/ddp_slice/
	cp $(SLICE_VIEWS)/ddp_slice.lef $(SLICE_VIEWS)/ddp_slice_*.lib $(HANDOFF)/ddp_slice/
	cp $(SLICE_OUT)/parasitics/*.spef $(HANDOFF)/ddp_slice/
	cp $(TOP_LAYDIR)/6_final.odb $(TOP_LAYDIR)/6_final.gds $(TOP_LAYDIR)/6_final.v $(HANDOFF)/ddp_top/
	cp $(TOP_OWN_VIEWS)/ddp_top.lef $(TOP_OWN_VIEWS)/ddp_top_*.lib $(HANDOFF)/ddp_top/
	cp $(TOP_SPEF)/*.spef $(HANDOFF)/ddp_top/
	for mode in func shift; do for view in $(CORNER_TAGS); do corner=$${view#*:}; \
	  scripts/write_handoff_sdc.tcl ddp_slice $$mode $$corner $(SLICE_OUT) $(HANDOFF)/ddp_slice/ddp_slice_$${mode}_$$corner.sdc && \
	  scripts/write_handoff_sdc.tcl ddp_top $$mode $$corner $(TOP_OUT) $(HANDOFF)/ddp_top/ddp_top_$${mode}_$$corner.sdc || exit 1; \
	done; done
	cp doc/memory_map.rst doc/memory_map_layout.rst doc/integration.rst $(HANDOFF)/
	ls -l $(HANDOFF)/ddp_slice $(HANDOFF)/ddp_top

# Each hand-off file read back as an integrator would: the views into
# OpenROAD and OpenSTA, each SDC against its source constraints, and the
# worst slacks of netlist, SPEF and SDC against sign-off's. Every case runs,
# and the target fails at the end if any failed.
handoff-check:
	failed=0; \
	scripts/check_top_views.tcl $(HANDOFF)/ddp_top $(TOP_LAYDIR) || failed=1; \
	for mode in func shift; do for view in $(CORNER_TAGS); do corner=$${view#*:}; \
	  scripts/check_handoff_sdc.tcl ddp_slice $$mode $$corner $(HANDOFF)/ddp_slice/ddp_slice_$${mode}_$$corner.sdc \
	    $(HANDOFF)/check/ddp_slice_$${mode}_$$corner $(SLICE_LAYDIR)/6_final.v $(SLICE_OUT)/parasitics/$$corner.spef || failed=1; \
	  scripts/check_handoff_sdc.tcl ddp_top $$mode $$corner $(HANDOFF)/ddp_top/ddp_top_$${mode}_$$corner.sdc \
	    $(HANDOFF)/check/ddp_top_$${mode}_$$corner $(TOP_LAYDIR)/6_final.v $(TOP_SPEF)/$$corner.spef || failed=1; \
	  scripts/handoff_readback.tcl $(HANDOFF) ddp_slice $$mode $$corner $(SLICE_OUT)/report.json \
	    $(HANDOFF)/readback/ddp_slice_$${mode}_$$corner || failed=1; \
	  scripts/handoff_readback.tcl $(HANDOFF) ddp_top $$mode $$corner $(TOP_OUT)/report.json \
	    $(HANDOFF)/readback/ddp_top_$${mode}_$$corner || failed=1; \
	done; done; \
	exit $$failed

# A hand-off SDC with one budget moved must fail its check.
handoff-sdc-bad:
	mkdir -p $(HANDOFF)/bad
	tests/cases/handoff_sdc_budget.tcl $(HANDOFF)/ddp_slice/ddp_slice_func_SS.sdc $(HANDOFF)/bad/ddp_slice_func_SS.sdc
	if scripts/check_handoff_sdc.tcl ddp_slice func SS $(HANDOFF)/bad/ddp_slice_func_SS.sdc $(HANDOFF)/bad/check \
	     > $(HANDOFF)/bad/check.log 2>&1; then \
	  echo "handoff-sdc-bad: the moved budget passed"; exit 1; \
	fi
	grep 'check_handoff_sdc: FAIL, ddp_slice func SS' $(HANDOFF)/bad/check.log

# Every level from a clean checkout to GDS, the repairs included, both
# whole sign-off runs (recorded into runs/signoff.csv) and the project's own
# checks, side by side where memory allows (scripts/signoff_all.sh, which
# keeps each stage's log and times in build/signoff_run). The slice comes
# first, because the top needs its views, its GDS and its verdict.
signoff:
	scripts/signoff_all.sh

clean:
	rm -rf build/*
