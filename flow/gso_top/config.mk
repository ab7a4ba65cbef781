export DESIGN_NAME = gso_top
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
export BLOCK_DIR = $(PROJECT_DIR)/flow/gso_top
export COMMON_DIR = $(PROJECT_DIR)/flow/common
export LANE_VIEWS = $(PROJECT_DIR)/build/gso_lane/views

# sources
TOP_FILES := $(shell cd $(PROJECT_DIR) && python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(TOP_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/gso_top.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_VIEWS)/gso_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/gso_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/gso_lane_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/gso_lane_typical.lib
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_BLACKBOXES = gso_lane
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/synth.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export SCAN_EXCLUDE = u_tap.* u_core_reset.* u_reg_reset.*
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/connect.tcl

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 5

# detailed route
# runs to no violations, so that the ECO routes again only the nets it changes
# (the full reroute of release 1.0 started from about 1,300 violations)

# final
export ADDITIONAL_GDS = $(LANE_VIEWS)/gso_lane.gds
