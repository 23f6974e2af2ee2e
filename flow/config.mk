# ORFS configuration for ldv_top on IHP SG13G2
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
# The sources with the word counters' patch applied (make source)
RTL_DIR ?= $(abspath $(FLOW_DIR)/../build/eco1/source/rtl)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ldv_top
export DESIGN_NICKNAME = ldv_top

export VERILOG_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(FLOW_DIR)/ldv_top.flow.sdc
export LDV_FLOW_DIR = $(FLOW_DIR)

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# The flow's wire estimates: the platform's, with the kit's via resistance
# and the sign-off corners' capacitance scale (layer_rc.tcl).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Synthesis maps against the slow corner, where clk_core has to close.
export LIB_FILES = $(SLOW_LIB_FILES)

export NUM_CORES = 8

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SYNTH_ARGS = -noabc
export REMOVE_ABC_BUFFERS = 1
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl

# Outline: 53% starting utilization with the SRAMs counted, twice as wide
# as tall. The core keeps a 10 um margin, so with the floorplan's cell area
# C and the SRAMs' 384,315 um2, (W - 20)(W/2 - 20) = (C + 384,315) / 0.53.
# The BIN_COUNT 12 netlist with shared ties has C = 820,328 um2 (run r02),
# which gives W = 2,160 um and a 2,160 x 1,080 um die at 53.2%.
export DIE_WIDTH ?= 2160
DIE_HEIGHT = $(shell awk 'BEGIN { print $(DIE_WIDTH) / 2 }')
CORE_MARGIN_UM = 10
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
                   $(shell awk 'BEGIN { print $(DIE_WIDTH) - $(CORE_MARGIN_UM), $(DIE_HEIGHT) - $(CORE_MARGIN_UM) }')

# floorplan, scan, macros and power grid
# The hook after scan replacement shares the tie cells, eight loads to a tie.
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export SRAM_PIN_HALO = 20
export SRAM_HALO = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Signals stay on Metal2 to Metal5, TopMetal1 carries the supply straps.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl

# placement
export PLACE_DENSITY = 0.60
# repair_design, after placement, the clock tree and global routing, aims
# 20% under the SDC's 1.1 ns data transition limit, since extracted wires
# read slower than the estimates.
export SLEW_MARGIN = 20
# Placement is wirelength-driven; the chains are stitched after it by location.
export GPL_TIMING_DRIVEN = 0
# Read flip-flops and single-SRAM drivers are placed in a strip this deep
# in front of each SRAM's pin halo, and held there through global placement.
export SRAM_STRIP_DEPTH = 40
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/global_place_pre.tcl
# Pins stay where release 1.2 has them (scripts/pin_file.tcl), so that each
# build drops into the chip in the same place. The place stage forgets
# FOOTPRINT_TCL and places pins anyway, so the file moves them back ahead
# of global placement.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/ldv_top.pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl

# clock tree
# The kit's fanout limit of 8 binds the tree too, so a leaf buffer takes at
# most 8 sinks, and the trunk gets a buffer every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_DIR)/cts_sram_detach.tcl
# The SRAMs read 5.15 to 5.3 ns after their clock at the slow corner, so
# their clock pins run this far ahead of the register mean.
export SRAM_CLOCK_LEAD = 0.8
# Timing is repaired in the hook, against port budgets from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Hold is repaired to the ECO's margin here already, so that the ECO keeps
# only what routing moved (run r11: 607 hold cells in the ECO at 0.05 here).
export HOLD_SLACK_MARGIN = 0.15

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export ANTENNA_RATIO_MARGIN = 10

# Decap cells go in on the global routes, before detailed routing
# (decap.tcl): filled in after it they can break the kit's rule M1.b.
# Plain filler after routing.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ECO on the routed database
# The ECO repairs on the extracted layout and then routes every signal net
# again, which moved single paths by up to 0.15 ns in r05, so it keeps that
# margin on setup, as the whole flow does on hold.
ifneq ($(filter eco%,$(FLOW_VARIANT)),)
export SETUP_SLACK_MARGIN = 0.15
endif
