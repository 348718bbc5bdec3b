FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# synthesis
SYNTHESIZE = PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl $(BUILD_DIR)/syn $(RTL_FILES)

# layout: the stock flow with laypnr in place of openroad; the platform
# overwrites DONT_USE_CELLS, so the flow's list goes on the command line. It
# bars the platform's *xp* cells but for the HB delay cells, which take half
# as many cells as buffers to pad hold after the tree.
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD_DIR)/flow BUILD_DIR=$(BUILD_DIR) OPENROAD_EXE=/usr/local/bin/laypnr \
  DONT_USE_CELLS='*x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
  X*xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*'
