# Implementation flow through global placement
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WORK_HOME ?= $(ROOT)/build/flow
PLACED ?= $(ROOT)/build/ldv_top/placed.odb
NUM_CORES ?= 8

ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/ldv_top/base

.PHONY: synth floorplan place early check check-placed cts lead route finish eco clean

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

# Floorplan, pin, scan, layer and supply targets on the detailed placement,
# with the settings as the flow sees them. check-placed judges a placement
# that is already built, of the variant in CHECK_CONFIG and CHECK_VARIANT
# (the 175 MHz grade: CHECK_CONFIG=$(ROOT)/flow/config_175.mk CHECK_VARIANT=g175).
CHECK_CONFIG ?= $(ROOT)/flow/config.mk
CHECK_VARIANT ?= base
CHECK_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CHECK_CONFIG) FLOW_VARIANT=$(CHECK_VARIANT) \
             WORK_HOME=$(WORK_HOME)
CHECK_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/ldv_top/$(CHECK_VARIANT)
setting = $(shell $(CHECK_ORFS) -s print-$(1) | sed -n 's/^$(1): //p')

check: place
	$(ORFS) place
	$(MAKE) check-placed

check-placed:
	PLACED_ODB=$(CHECK_RESULTS)/3_place.odb FLOORPLAN_ODB=$(CHECK_RESULTS)/2_floorplan.odb \
	DIE_AREA="$(call setting,DIE_AREA)" \
	MIN_ROUTING_LAYER=$(call setting,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call setting,MAX_ROUTING_LAYER) \
	SRAM_PIN_HALO=$(call setting,SRAM_PIN_HALO) SRAM_HALO=$(call setting,SRAM_HALO) \
	START_UTILIZATION="$(call setting,START_UTILIZATION)" \
	openroad -no_init -threads 4 -exit $(ROOT)/flow/check_floorplan.tcl

# clock tree, with the SRAM branches
cts: place
	$(ORFS) cts

# SRAM clock lead at each corner, one corner a session
lead: cts
	for corner in slow fast; do \
	    $(ORFS) CORNERS=$$corner RUN_SCRIPT=$(ROOT)/flow/clock_lead.tcl RUN_LOG_NAME_STEM=4_lead_$$corner run || exit 1; \
	done

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# Timing ECO on the routed database, as its own flow variant
ECO_VARIANT ?= eco
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/ldv_top/$(ECO_VARIANT)
ECO_INPUTS = $(RESULTS)/5_route.odb $(addprefix $(ROOT)/flow/,eco.tcl eco_extract.tcl eco_report.tcl eco_fanout.tcl eco_antennas.tcl layer_rc.tcl global_route_layers.tcl config.mk)
CLOCK_ECO_INPUTS = $(addprefix $(ROOT)/flow/,eco_clock.tcl eco_antennas.tcl eco_extract.tcl eco_report.tcl \
                   layer_rc.tcl global_route_layers.tcl config.mk)
eco: route
	$(MAKE) $(ECO_RESULTS)/6_final.odb

# The parasitics come from sessions of their own (eco_extract.tcl), before
# the ECO and after it, so that the routed wires are never rewritten.
# Timing ECO recipe: the ORFS command with its variant, the route stage's
# results and the ECO's results
define timing_eco
	mkdir -p $(3)
	cp $(2)/5_route.odb $(2)/5_route.sdc $(3)/
	$(1) RUN_SCRIPT=$(ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	    ECO_EXTRACT_DB=5_route.odb ECO_EXTRACT_STEM=5_4_eco_input run
	$(1) RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	mv $(3)/6_1_fill.odb $(3)/5_5_eco.odb
	mv $(3)/6_1_fill.sdc $(3)/5_5_eco.sdc
endef

# Clock leaves over the slew limit on the ECO's database (eco_clock.tcl,
# at the typical corner on the nominal extraction), then the final
# database, its report and GDS, and the wires that changed. Arguments: the
# ORFS command with its variant, the route stage's results and the ECO's
# results.
define clock_eco
	$(1) RUN_SCRIPT=$(ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract \
	    ECO_EXTRACT_DB=5_5_eco.odb ECO_EXTRACT_STEM=5_5_eco run
	$(1) CORNERS=typ RUN_SCRIPT=$(ROOT)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_5_eco_clock \
	    ECO_CLOCK_DB=5_5_eco.odb ECO_CLOCK_SPEF=5_5_eco.spef ECO_CLOCK_SLEW=0.135 run
	$(1) do-6_report do-gds
	$(1) RUN_SCRIPT=$(ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_report \
	    ECO_EXTRACT_DB=6_1_fill.odb ECO_EXTRACT_STEM=5_5_eco_output ECO_EXTRACT_REPORT=1 run
	BEFORE=$(3)/5_route.odb AFTER=$(3)/6_final.odb \
	    openroad -python -exit $(ROOT)/scripts/wire_diff.py | tee $(subst /results/,/logs/,$(3))/5_6_eco_wires.log
	grep -q "^WIRES: nets routed again" $(subst /results/,/logs/,$(3))/5_6_eco_wires.log
endef

$(ECO_RESULTS)/5_5_eco.odb: $(ECO_INPUTS)
	$(call timing_eco,$(ORFS) FLOW_VARIANT=$(ECO_VARIANT),$(RESULTS),$(ECO_RESULTS))

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_5_eco.odb $(CLOCK_ECO_INPUTS)
	$(call clock_eco,$(ORFS) FLOW_VARIANT=$(ECO_VARIANT),$(RESULTS),$(ECO_RESULTS))

clean:
	rm -rf $(WORK_HOME) $(PLACED)

# The 175 MHz grade: the same RTL through every stage as variant g175 with
# its own configuration, then a timing ECO as eco175.
GRADE_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config_175.mk \
             WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=g175
GRADE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/ldv_top/g175
GRADE_PLACED ?= $(ROOT)/build/ldv_top_175/placed.odb

.PHONY: synth-175 place-175 placed-timing-175 cts-175 route-175
synth-175:
	TMPDIR=/tmp $(GRADE_ORFS) synth

place-175: synth-175
	$(GRADE_ORFS) floorplan
	$(GRADE_ORFS) $(GRADE_RESULTS)/3_3_place_gp.odb
	mkdir -p $(dir $(GRADE_PLACED))
	cp $(GRADE_RESULTS)/3_3_place_gp.odb $(GRADE_PLACED)

# Placed timing before the tree: ideal clocks, estimated wires, slow corner
placed-timing-175: place-175
	$(GRADE_ORFS) place
	$(GRADE_ORFS) RUN_SCRIPT=$(ROOT)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=3_7_placed_timing run

cts-175: placed-timing-175
	$(GRADE_ORFS) cts

route-175: cts-175
	$(GRADE_ORFS) route

# The grade's timing ECO, with the data transition limit of its SDC
GRADE_ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/ldv_top/eco175
GRADE_ECO_ORFS = $(subst FLOW_VARIANT=g175,FLOW_VARIANT=eco175,$(GRADE_ORFS)) ECO_SLEW_LIMIT=0.857 ECO_SLEW_CHECK=0.74
GRADE_ECO_INPUTS = $(GRADE_RESULTS)/5_route.odb $(addprefix $(ROOT)/flow/,eco.tcl eco_extract.tcl eco_report.tcl eco_fanout.tcl eco_antennas.tcl \
                   layer_rc.tcl global_route_layers.tcl config.mk config_175.mk)

.PHONY: final-175
final-175: route-175
	$(MAKE) $(GRADE_ECO_RESULTS)/6_final.odb

$(GRADE_ECO_RESULTS)/5_5_eco.odb: $(GRADE_ECO_INPUTS)
	$(call timing_eco,$(GRADE_ECO_ORFS),$(GRADE_RESULTS),$(GRADE_ECO_RESULTS))

$(GRADE_ECO_RESULTS)/6_final.odb: $(GRADE_ECO_RESULTS)/5_5_eco.odb $(CLOCK_ECO_INPUTS) $(ROOT)/flow/config_175.mk
	$(call clock_eco,$(GRADE_ECO_ORFS),$(GRADE_RESULTS),$(GRADE_ECO_RESULTS))
