export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export BUILD_DIR ?= $(PROJECT_DIR)/build
export FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = dtpack
export DESIGN_NICKNAME = dtpack
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/syn/dtpack.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# the flow unsets SDC_FILE before the hook that reads the constraints again
# after the clock tree
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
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
# the floorplan's timing repair pads hold under ideal clocks; timing-driven
# placement removes the netlist's buffers anyway
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# the macro placer finds every macro fixed but still blocks a halo round
# each; the platform's 10 um would close the channels of the engine columns
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl
export MAX_ROUTING_LAYER = M7

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sequencer_region.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
# repairs keep a tenth of each slew limit in hand for the extracted wires
export SLEW_MARGIN = 10

# clock tree; timing is repaired in the hook, after the SRAM clocks are
# joined to the tree and the constraints are read again
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the tree spends no more than 25 ps of skew on timing, and keeps the
# register clock slew well under sign-off's 60 ps
export CTS_ARGS = -max_skew 25 -max_sink_slew 60
export HOLD_SLACK_MARGIN = 3

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_release.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_finish.tcl

# sign-off
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl

# run
export NUM_CORES = 8
export OR_SEED = 7
export SKIP_REPORT_METRICS = 1
