export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export BUILD_DIR ?= $(PROJECT_DIR)/build
export FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = dtpack
export DESIGN_NICKNAME = dtpack
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/syn/dtpack.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# corners, with the SRAMs' typical views in both
SRAMS = fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS += $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS += $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# the macro placer finds every macro fixed but still blocks a halo round
# each; the platform's 10 um would close the channels of the engine columns
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# run
export NUM_CORES = 8
export OR_SEED = 7
export SKIP_REPORT_METRICS = 1
