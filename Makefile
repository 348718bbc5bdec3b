include tools/tools.mk

BUILD_DIR ?= $(CURDIR)/build
NUM_ENGINES ?= 6
RTL_FILES ?= rtl/dtpack_pkg.sv $(filter-out rtl/dtpack_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESULTS = $(BUILD_DIR)/flow/results/asap7/dtpack/base
STAMPS = $(BUILD_DIR)/stamps

# pictures come from OpenROAD, which reads the layout as DEF
VIEW = QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD_DIR)/flow BUILD_DIR=$(BUILD_DIR) \
  OPENROAD_EXE=$(shell command -v openroad)

SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = $(BUILD_DIR)/syn/dtpack.v constraints/func.sdc \
  flow/config.mk flow/floorplan.tcl flow/columns.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/pdn.tcl tools/tools.mk
PLACE_INPUTS = $(STAMPS)/floorplan flow/config.mk flow/scan_stitch.tcl flow/place_repair.tcl tools/tools.mk
REPORT_INPUTS = $(STAMPS)/place constraints/func.sdc flow/report_placed.tcl \
  flow/picture.tcl

# A stage runs again only when the content of its inputs (files, and the stamp
# of the stage before) differs from that of its last good run, or when its
# result is missing.
define stage
	@mkdir -p $(STAMPS); \
	hash=$$({ sha256sum $(2); echo '$(NUM_ENGINES) $(RTL_FILES)'; } | sha256sum | cut -c1-16); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1) && $(MAKE) --no-print-directory run-$(1) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all synth floorplan place report run-synth run-floorplan run-place run-report

all: report

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(BUILD_DIR)/syn/dtpack.v)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(BUILD_DIR)/flow/floorplan.def)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(BUILD_DIR)/flow/placed.def)

report: place
	$(call stage,report,$(REPORT_INPUTS),$(BUILD_DIR)/flow/placed.png)

run-synth:
	mkdir -p $(BUILD_DIR)/syn
	$(SYNTHESIZE) > $(BUILD_DIR)/syn/synth.log 2>&1

run-floorplan:
	rm -rf $(BUILD_DIR)/flow
	mkdir -p $(BUILD_DIR)/flow
	$(LAYOUT) do-yosys do-1_synth do-floorplan > $(BUILD_DIR)/flow/floorplan.log 2>&1
	$(LAYOUT) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_def \
	  ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$(BUILD_DIR)/flow/floorplan.def > /dev/null

run-place:
	$(LAYOUT) do-place > $(BUILD_DIR)/flow/place.log 2>&1
	$(LAYOUT) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_def \
	  ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(BUILD_DIR)/flow/placed.def > /dev/null

run-report:
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_timing > /dev/null
	$(VIEW) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_picture \
	  DEF_FILE=$(BUILD_DIR)/flow/placed.def IMAGE_FILE=$(BUILD_DIR)/flow/placed.png > /dev/null
