export DESIGN_NAME = ordesa_mce
export DESIGN_NICKNAME = ordesa_mce
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow

# sources
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null))
export VERILOG_INCLUDE_DIRS ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"] or []))' $(DESIGN_JSON) 2>/dev/null))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# SRAM views from the kit
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib

# corners
# The SRAM's fast Liberty is characterised at -55 C and the cells' at -40 C.
# The kit has no closer pair, so the fast corner mixes the two temperatures.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# Booth multipliers and Kogge-Stone carries written in the RTL. flow/synth.tcl
# runs ABC as one delay-oriented mapping pass, since the stock scripts placed
# the multiply-add and tree adders as near-ripple chains
# (runs/trial-placement-5.rst), and maps each mce_adder instance on its own.
# The pass has no delay target, since the mapper ignores one.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 7518
export SYNTH_ARGS = -booth
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# The metrics reports time the whole block at every stage, which costs minutes
# at this size. flow/place.tcl reports the path groups instead.
export SKIP_REPORT_METRICS = 1

# floorplan
export CORE_MARGIN = 17.5
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/routing.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 40 40
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/fences.tcl
# scan flip-flops in, before the grid, on which scan_replace crashes
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl
export BANK_FENCES ?= 0
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/grid_check.tcl

# outline
# Frozen at RTL freeze (commit 2522a49) from flow/outline.tcl's sizing of
# that synthesis: 1,745,756 um2 of standard cells and 745,444 um2 of SRAMs
# at 46% of the core, die at 4.5:1. The script still runs after synthesis
# and reports the utilization that a netlist gives in this outline.
export DIE_AREA = 0 0 5034.96 1118.88
export CORE_AREA = 17.76 18.90 5016.96 1099.98

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place.tcl

# clock tree, routing and fill
include $(PROJECT_ROOT)/flow/backend.mk
