# ============================================================================
# Makefile  Build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

SLICE_RESULTS := build/ddp_slice/results/asap7/ddp_slice/base
TOP_RESULTS   := build/ddp_top/results/asap7/ddp_top/base

.PHONY: all check check-function check-model check-slice-place check-early \
        check-scripts model slice-place top-place slice top signoff clean

all: slice top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
check: check-model check-function check-slice-place check-early check-scripts

check-model:
	python3 -m unittest model.test_ddp_ref

check-function:
	signoff run signoff/ddp_top.toml --only lock,design,bench,mutants
	signoff run signoff/ddp_slice.toml --only lock,design,bench
	scripts/xcheck.sh

check-slice-place:
	flow/run.sh ddp_slice do-3_3_place_gp NUM_CORES=$(THREADS)
	flow/check_place_log.sh build/ddp_slice/logs/asap7/ddp_slice/base

check-early:
	signoff run signoff/ddp_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/ddp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

check-scripts:
	scripts/check_slvt.tcl $(SLICE_RESULTS)/3_3_place_gp.odb
	scripts/check_utilization.tcl $(SLICE_RESULTS)/3_3_place_gp.odb
	scripts/check_floorplan_slice.tcl $(SLICE_RESULTS)/3_3_place_gp.odb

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

top-place:
	flow/run.sh ddp_top place NUM_CORES=$(THREADS)

clean:
	rm -rf build/*
