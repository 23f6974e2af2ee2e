# Implementation flow through global placement
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WORK_HOME ?= $(ROOT)/build/flow
PLACED ?= $(ROOT)/build/ldv_top/placed.odb
NUM_CORES ?= 8

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/ldv_top/base

.PHONY: synth floorplan place early clean

# Yosys's abc hangs with a long TMPDIR.
synth:
	TMPDIR=/tmp $(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

# Global placement with the scan chains stitched
place: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(dir $(PLACED))
	cp $(RESULTS)/3_3_place_gp.odb $(PLACED)

early: place
	cd $(ROOT) && signoff run signoff/ldv_top.toml --early $(PLACED)

clean:
	rm -rf $(WORK_HOME) $(PLACED)
