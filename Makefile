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
SLICE_VIEWS   := $(ROOT)/build/ddp_top/slice_views
SLICE_GP      := $(SLICE_RESULTS)/3_3_place_gp.odb
SLICE_PLACED  := $(SLICE_RESULTS)/3_place.odb
SLICE_RUN     := make -s --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) run

.PHONY: all check check-model check-unit check-function check-slice-place check-top-floorplan \
        check-early check-scripts model slice-place slice-views top-synth \
        top-floorplan top-place clean

all: slice-place top-place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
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

check-top-floorplan: slice-views
	flow/run.sh ddp_top floorplan NUM_CORES=$(THREADS) DDP_SLICE_VIEWS=$(SLICE_VIEWS)

check-early:
	signoff run signoff/ddp_slice.toml --early $(SLICE_PLACED) --out build/signoff/ci_slice_early
	signoff run signoff/ddp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci_top_early

check-scripts:
	scripts/check_slvt.tcl $(SLICE_PLACED)
	scripts/check_utilization.tcl $(SLICE_PLACED)
	scripts/check_floorplan_slice.tcl $(SLICE_PLACED)
	scripts/check_channels.sh $(TOP_RESULTS)/2_floorplan.odb
	scripts/check_floorplan_top.sh $(TOP_RESULTS)/2_floorplan.odb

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

# Budget views of the slice for the top, from the slice's placed abstract
slice-views: $(SLICE_GP)
	mkdir -p $(SLICE_VIEWS)
	$(SLICE_RUN) RUN_SCRIPT=$(ROOT)/flow/ddp_top/slice_abstract.tcl \
	  SLICE_DB=$(SLICE_GP) SLICE_LEF_OUT=$(SLICE_VIEWS)/ddp_slice.lef
	python3 flow/ddp_top/slice_budget_lib.py $(SLICE_VIEWS)/ddp_slice.lef $(SLICE_VIEWS)

$(SLICE_GP):
	flow/run.sh ddp_slice $(SLICE_GP) NUM_CORES=$(THREADS)

top-place: slice-views
	flow/run.sh ddp_top place NUM_CORES=$(THREADS) DDP_SLICE_VIEWS=$(SLICE_VIEWS)

clean:
	rm -rf build/*
