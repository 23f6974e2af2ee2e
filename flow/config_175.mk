# ORFS configuration of the 175 MHz grade: the 140 MHz build's RTL and flow,
# changed where the period asks for it.
GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/config.mk

export SDC_FILE = $(FLOW_DIR)/ldv_top_175.flow.sdc
export LDV_FLOW_SDC = $(SDC_FILE)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 5714

# placement
# Timing-driven placement, the core reset as a tree of its own
# (reset_tree.tcl), and setup repair before the clock tree.
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post_175.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize_post_175.tcl
# improve_placement stops with "bad optional access" on the grade's
# legalized placement (also alone in a fresh session, and with the reset
# tree taken out), so detailed placement runs without it.
export ENABLE_DPO = 0

# floorplan
# Scan replacement renews the held words' flops, so the hook lifts their
# bound around it (floorplan_post_175.tcl).
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post_175.tcl

# clock tree
# At 5.714 ns an SRAM read binds the lead from below (0.611 ns at the slow
# corner, doc/plan.rst), so the branches aim at 1.0 ns.
export SRAM_CLOCK_LEAD = 1.0
# Gates with registers spread wide get copies near them first
# (gate_clone.tcl), so that each gate's own tree stays shallow.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre_175.tcl
export GATE_GROUP_SIZE = 64
export GATE_GROUP_SPAN = 300
# Leaves that still spread wide are split after the tree (clock_spread.tcl).
export POST_CTS_TCL = $(FLOW_DIR)/cts_post_175.tcl
export CLOCK_LEAF_SPAN = 200
