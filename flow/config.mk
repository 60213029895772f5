export PLATFORM = asap7
export DESIGN_NAME = ivrea_srl
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

# sources
export VERILOG_FILES = $(PROJECT_DIR)/rtl/srl_pkg.sv \
  $(filter-out %/srl_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/ivrea_srl.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# the first flavour gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export TIE_SEPARATION = 5

# floorplan
# core of 4022 sites by 532 rows, sized at rtl freeze for 52% of the
# synthesised cell area
export CORE_AREA = 2.16 2.16 219.348 145.8
export DIE_AREA = 0 0 221.508 147.96
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/floorplan_pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/floorplan_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/power_grid.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/place_scan_enable.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/place_power_check.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
# detoured clock nets, and detoured nets of failing paths, routed again after
# the global route and before each closing pass (flow/scripts/route_repair.tcl);
# off in the release flow until a whole run with them passes (runs/rel7.rst)
export ROUTE_DETOUR_REROUTE = 0

# finishing
# the register file macro has no layout of its own
export GDS_ALLOW_EMPTY = fake.*

# clock tree, routing and finishing
include $(PROJECT_DIR)/flow/backend.mk
