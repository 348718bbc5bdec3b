include tools/tools.mk

BUILD_DIR ?= $(CURDIR)/build
RTL_FILES ?= rtl/dtpack_pkg.sv $(filter-out rtl/dtpack_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW = $(BUILD_DIR)/flow
RESULTS = $(FLOW)/results/asap7/dtpack/base
STAMPS = $(BUILD_DIR)/stamps

# pictures come from OpenROAD, which reads the layout as DEF
VIEW = QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW) BUILD_DIR=$(BUILD_DIR) \
  OPENROAD_EXE=$(shell command -v openroad)

SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = $(STAMPS)/synth constraints/func.sdc \
  flow/config.mk flow/floorplan.tcl flow/columns.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/pdn.tcl flow/pdn_check.tcl tools/tools.mk
PLACE_INPUTS = $(STAMPS)/floorplan flow/config.mk flow/sequencer_region.tcl flow/scan_stitch.tcl \
  flow/place_repair.tcl flow/loop_nets.tcl tools/tools.mk
CTS_INPUTS = $(STAMPS)/place flow/config.mk flow/cts_prepare.tcl flow/cts_repair.tcl flow/loop_nets.tcl \
  flow/clock_arrival.tcl flow/scan_restitch.tcl tools/tools.mk
GRT_INPUTS = $(STAMPS)/cts flow/config.mk flow/grt_prepare.tcl flow/grt_release.tcl flow/loop_nets.tcl \
  tools/tools.mk
ROUTE_INPUTS = $(STAMPS)/grt flow/config.mk flow/route_finish.tcl flow/clock_arrival.tcl tools/tools.mk
FINAL_INPUTS = $(STAMPS)/route flow/config.mk flow/final_rc.tcl tools/tools.mk
GDS_INPUTS = $(STAMPS)/final flow/config.mk tools/tools.mk
REPORT_SCRIPTS = constraints/func.sdc flow/report.tcl flow/loop_nets.tcl flow/clock_arrival.tcl flow/picture.tcl \
  tools/tools.mk

# A stage runs again only when the content of its inputs (files, and the stamp
# of the stage before) differs from that of its last good run, or when its
# result is missing. The build folder's own path is left out of the hash, so
# that another checkout sharing the folder sees the same stages.
define stage
	@mkdir -p $(STAMPS); \
	hash=$$({ sha256sum $(2) | sed 's| $(BUILD_DIR)/| build/|'; echo '$(RTL_FILES)'; } | sha256sum | cut -c1-16); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1) && $(MAKE) --no-print-directory run-$(1) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# the layout of a stage as DEF, beside its database
define write_def
	$(LAYOUT) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def \
	  ODB_FILE=$(RESULTS)/$(2).odb DEF_FILE=$(FLOW)/$(3).def > /dev/null
endef

# timing, loop, clocks and cells of a stage, and its picture
define report
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=$(1)_report \
	  REPORT_STAGE=$(1) REPORT_ODB=$(2).odb REPORT_SDC=$(3).sdc > /dev/null
	$(VIEW) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=$(1)_picture \
	  DEF_FILE=$(FLOW)/$(4).def IMAGE_FILE=$(FLOW)/$(4).png > /dev/null
endef

.PHONY: all synth floorplan place cts grt route final gds
.PHONY: run-synth run-floorplan run-place run-cts run-grt run-route run-final run-gds

all: route

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(BUILD_DIR)/syn/dtpack.v)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW)/floorplan.def)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS) $(REPORT_SCRIPTS),$(FLOW)/placed.def)

cts: place
	$(call stage,cts,$(CTS_INPUTS) $(REPORT_SCRIPTS),$(FLOW)/cts.def)

grt: cts
	$(call stage,grt,$(GRT_INPUTS) $(REPORT_SCRIPTS),$(FLOW)/grt.def)

route: grt
	$(call stage,route,$(ROUTE_INPUTS),$(FLOW)/routed.def)

final: route
	$(call stage,final,$(FINAL_INPUTS) $(REPORT_SCRIPTS),$(FLOW)/final.def)

gds: final
	$(call stage,gds,$(GDS_INPUTS),$(FLOW)/final.gds)

run-synth:
	mkdir -p $(BUILD_DIR)/syn
	$(SYNTHESIZE) > $(BUILD_DIR)/syn/synth.log 2>&1

run-floorplan:
	rm -rf $(FLOW)
	mkdir -p $(FLOW)
	$(LAYOUT) do-yosys do-1_synth do-floorplan > $(FLOW)/floorplan.log 2>&1
	$(call write_def,2,2_floorplan,floorplan)

run-place:
	$(LAYOUT) do-place > $(FLOW)/place.log 2>&1
	$(call write_def,3,3_place,placed)
	$(call report,3_place,3_place,3_place,placed)

run-cts:
	$(LAYOUT) do-cts > $(FLOW)/cts.log 2>&1
	$(call write_def,4,4_cts,cts)
	$(call report,4_cts,4_cts,4_cts,cts)

run-grt:
	$(LAYOUT) do-grt > $(FLOW)/grt.log 2>&1
	$(call write_def,5_1,5_1_grt,grt)
	$(call report,5_1_grt,5_1_grt,5_1_grt,grt)

run-route:
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(FLOW)/route.log 2>&1
	$(call write_def,5,5_route,routed)

run-final:
	$(LAYOUT) do-finish > $(FLOW)/final.log 2>&1
	cp $(RESULTS)/6_final.def $(FLOW)/final.def
	$(call report,6_final,6_final,6_final,final)

run-gds:
	$(LAYOUT) do-gds > $(FLOW)/gds.log 2>&1
	cp $(RESULTS)/6_final.gds $(FLOW)/final.gds

# checks beside sign-off: four-state reset, random start, equivalence and scan flush

include tools/checks.mk

XCHECK_SOURCES = $(RTL_FILES) $(sort $(wildcard tb/macros/*.sv)) tb/cells/ICGx1_ASAP7_75t_L.sv tb/xcheck_tb.sv
XCHECK_INPUTS = $(XCHECK_SOURCES) tools/checks.mk

# the testbench with every flop of the design drawn at random in two states,
# one draw a run
RANDOM_START_SOURCES = $(RTL_FILES) $(sort $(wildcard tb/macros/*.sv)) tb/cells/ICGx1_ASAP7_75t_L.sv \
  model/dtpack_model.sv tb/dtpack_tb_pkg.sv tb/dtpack_tb.sv
RANDOM_START_INPUTS = $(RANDOM_START_SOURCES) tools/checks.mk
RANDOM_START_DRAWS ?= 1 2 3 4 5 6 7 8
RANDOM_START_RUN ?= +test=random +seed=1

EQUIV_DIR = $(BUILD_DIR)/equiv
NETLIST ?= $(BUILD_DIR)/syn/dtpack.v
EQUIV_INPUTS = $(NETLIST) $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/equiv_synth.tcl tools/equiv.yaml \
  tools/checks.mk scripts/strip_ports.py scripts/equiv_verdict.py

# the last database of the layout flow, unless one is named
SCAN_DIR = $(BUILD_DIR)/scan
SCAN_ODB ?= $(lastword $(wildcard $(addprefix $(RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
SCAN_CHAINS ?= $(FLOW)/reports/asap7/dtpack/base/scan_chains.txt
SCAN_INPUTS = $(SCAN_ODB) $(SCAN_CHAINS) tb/scan_tb.sv $(sort $(wildcard tb/macros/*.sv)) tools/checks.mk \
  scripts/scan_chains.py

.PHONY: xcheck random-start equiv scan-flush run-xcheck run-random-start run-equiv run-scan-flush

xcheck:
	$(call stage,xcheck,$(XCHECK_INPUTS),$(BUILD_DIR)/xcheck/xcheck.log)

random-start:
	$(call stage,random-start,$(RANDOM_START_INPUTS),$(BUILD_DIR)/random_start/draws.log)

equiv:
	$(call stage,equiv,$(EQUIV_INPUTS),$(EQUIV_DIR)/out/report.json)

scan-flush:
	@test -n "$(SCAN_ODB)" || { echo "scan-flush: no layout database in $(RESULTS)"; exit 1; }
	$(call stage,scan-flush,$(SCAN_INPUTS),$(SCAN_DIR)/scan.log)

run-xcheck:
	mkdir -p $(BUILD_DIR)/xcheck
	@start=$$(date +%s); $(XCHECK_SIM) > $(BUILD_DIR)/xcheck/xcheck.log 2>&1; status=$$?; \
	grep -E 'ERROR|XCHECK' $(BUILD_DIR)/xcheck/xcheck.log; \
	echo "xcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(BUILD_DIR)/xcheck/xcheck.log

# a draw passes when the simulator exits 0, which a failed assertion prevents,
# and the bench's last line is its pass
run-random-start:
	rm -rf $(BUILD_DIR)/random_start
	mkdir -p $(BUILD_DIR)/random_start
	@status=0; \
	for draw in $(RANDOM_START_DRAWS); do \
	  log=$(BUILD_DIR)/random_start/draw_$$draw.log; \
	  $(call random_start_sim,$$draw) $(RANDOM_START_RUN) > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "random-start: draw $$draw passed"; \
	  else \
	    echo "random-start: draw $$draw failed, exit $$code"; \
	    grep -m 4 -E '$(SIM_ERROR_LINES)|^BENCH FAIL' $$log; \
	    status=1; \
	  fi; \
	done; \
	cat $(BUILD_DIR)/random_start/draw_*.log > $(BUILD_DIR)/random_start/draws.log; \
	exit $$status

# scan_out comes off both sides, but scan_in stays an input of both. With
# scan_en held low it reaches only unselected scan pins. Taken off the netlist
# it leaves the synthesis hints unusable, and the placed netlist then gave no
# answer in 14 minutes instead of a proof in under one.
run-equiv:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	$(EQUIV_SYNTHESIZE) > $(EQUIV_DIR)/synth.log 2>&1
	@cmp -s $(NETLIST) $(EQUIV_DIR)/syn/dtpack.v || echo "equiv: $(NETLIST) is not the netlist of the hints run"
	$(EQUIV_REFERENCE) > $(EQUIV_DIR)/reference.log 2>&1
	cp $(EQUIV_DIR)/reference.v.boxes $(EQUIV_DIR)/in/reference.v.boxes
	cp $(EQUIV_DIR)/reference.v $(EQUIV_DIR)/in/reference.v
	python3 scripts/strip_ports.py $(NETLIST) $(EQUIV_DIR)/in/netlist.v --top dtpack --port scan_out
	$(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && start=$$(date +%s); \
	$(EQUIV_PROVE) > out/run.log 2>&1; status=$$?; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	python3 $(CURDIR)/scripts/equiv_verdict.py out/report.json $$status

run-scan-flush:
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)/cells
	cp $(SCAN_ODB) $(SCAN_DIR)/layout.odb
	cp $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.txt
	python3 scripts/scan_chains.py $(SCAN_DIR)/scan_chains.txt $(SCAN_DIR)/chain_lengths.hex
	$(SCAN_WRITE_NETLIST) > $(SCAN_DIR)/netlist.log 2>&1
	for flavor in L SL; do \
	  for model in $(SCAN_MODELS); do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavor'/g' $$model > $(SCAN_DIR)/cells/$${flavor}_$$(basename $$model); \
	  done; \
	done
	@start=$$(date +%s); $(SCAN_SIM) > $(SCAN_DIR)/scan.log 2>&1; status=$$?; \
	grep -E 'ERROR|SCAN' $(SCAN_DIR)/scan.log; \
	echo "scan-flush: exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log

# the layout held to the floorplan, scan and flow targets

CHECK_ENV = FLOW_HOME=$(FLOW_HOME) CONFIG=flow/config.mk CHAINS=$(FLOW)/reports/asap7/dtpack/base/scan_chains.txt

# the flow folder of the layout that run-check-flow reads, which may be
# another build's
CHECK_FLOW_LAYOUT ?= $(FLOW)
ROUTE_DRC = $(CHECK_FLOW_LAYOUT)/reports/asap7/dtpack/base/5_route_drc.rpt

.PHONY: check-floorplan run-check-floorplan check-flow run-check-flow final-netlist equiv-final signoff-function signoff-early signoff signoff-base ci

# the floorplan's power check, seen to fail on an SRAM strap whose cuts to
# M7 are taken out; passes only when the check stops on its own count
.PHONY: fault-grid
fault-grid: floorplan
	@rm -rf $(BUILD_DIR)/faults/grid && mkdir -p $(BUILD_DIR)/faults/grid
	@$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/tests/faults/cut_sram_strap.tcl RUN_LOG_NAME_STEM=fault_grid \
	  FAULT_DIR=$(BUILD_DIR)/faults/grid > $(BUILD_DIR)/faults/grid/run.log 2>&1; status=$$?; \
	log=$(FLOW)/logs/asap7/dtpack/base/fault_grid.log; grep -h '^cut_sram_strap:' $$log; \
	if [ $$status -ne 0 ] && grep -q 'SRAM rails with an unjoined supply pin or strap' $$log; then \
	  grep -h 'g_bank\\\[0' $(BUILD_DIR)/faults/grid/sram_supply.txt; echo "FAULT GRID CAUGHT"; \
	else echo "FAULT GRID MISSED: the power check passed a cut SRAM strap (exit $$status)"; exit 1; fi

check-floorplan: place
	$(MAKE) --no-print-directory run-check-floorplan

run-check-floorplan:
	@$(CHECK_ENV) DEF=$(FLOW)/placed.def STAGE=placed openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(FAIL|FLOORPLAN)' $(BUILD_DIR)/check_floorplan.log; \
	[ $$status -eq 0 ] && grep -q '^FLOORPLAN PASS' $(BUILD_DIR)/check_floorplan.log

check-flow: final
	$(MAKE) --no-print-directory run-check-flow

# Both modes at both corners, one session each and all four at once, with
# the layout checks in the first. The verdict is read even when a session
# failed, so that the findings of the others are printed.
CHECK_FLOW_SESSIONS = func_slow func_fast shift_slow shift_fast
CHECK_FLOW_THREADS = 2

run-check-flow:
	@mkdir -p $(BUILD_DIR); pids=; layout=1; \
	for session in $(CHECK_FLOW_SESSIONS); do \
	  mode=$${session%_*}; \
	  $(CHECK_ENV) DEF=$(CHECK_FLOW_LAYOUT)/final.def SPEF=$(CHECK_FLOW_LAYOUT)/results/asap7/dtpack/base/6_final.spef \
	    MODE=$$mode SDC=constraints/$$mode.sdc CORNER=$${session#*_} LAYOUT_CHECKS=$$layout \
	    openroad -threads $(CHECK_FLOW_THREADS) -exit -no_init scripts/check_flow.tcl \
	    > $(BUILD_DIR)/check_flow_$$session.log 2>&1 & \
	  pids="$$pids $$!"; layout=0; \
	done; \
	status=0; set -- $$pids; \
	for session in $(CHECK_FLOW_SESSIONS); do \
	  wait $$1 || { echo "check-flow: session $$session failed"; tail -5 $(BUILD_DIR)/check_flow_$$session.log; status=1; }; \
	  shift; \
	done; \
	python3 scripts/check_flow.py $(foreach session,$(CHECK_FLOW_SESSIONS),$(BUILD_DIR)/check_flow_$(session).log) \
	  $(ROUTE_DRC) signoff/pending || status=1; \
	exit $$status

# the last netlist of the flow, scan stitched, for the equivalence proof
final-netlist: route
	ODB_FILE=$(RESULTS)/5_route.odb VERILOG_FILE=$(FLOW)/routed.v $(WRITE_NETLIST) > $(FLOW)/routed_netlist.log 2>&1

equiv-final: final-netlist
	$(MAKE) --no-print-directory equiv NETLIST=$(FLOW)/routed.v

# sign-off: function groups, the early check on the placed layout, the whole run
signoff-function:
	signoff run signoff/dtpack.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD_DIR)/signoff/function

signoff-early: place
	signoff run signoff/dtpack.toml --early $(FLOW)/placed.def -j 8 --out $(BUILD_DIR)/signoff/early

# Flags of the whole sign-off runs. --record writes the run's figures to
# runs/signoff.csv; a release run (SIGNOFF_FLAGS=--release) compares its
# figures with that file and refuses to write it.
SIGNOFF_FLAGS ?= --record

# the base revision, then the ECO revision, each with its hand-off views;
# the second runs even when the first fails, and make fails if either did
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

# the project's own checks run first, and sign-off runs even when one of
# them fails, so that the revision has its verdict
signoff-base: gds
	@status=0; \
	for check in xcheck scan-flush check-floorplan check-flow equiv-final; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	signoff run signoff/dtpack.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/dtpack || status=$$?; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# hold buffers by the class of their ends, and clock insertion and skew at
# both corners, on the final database
.PHONY: hold-classes clock-trees

hold-classes: final
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes \
	  HOLD_STAGE=final HOLD_ODB=6_final.odb HOLD_SDC=6_final.sdc > /dev/null
	@grep -E '^(HOLD|SLACK|CHANNEL)' $(FLOW)/logs/asap7/dtpack/base/hold_classes.log

clock-trees: final
	for corner in slow fast; do \
	  $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/scripts/clock_trees.tcl RUN_LOG_NAME_STEM=clock_trees_$$corner \
	    CLOCK_CORNER=$$corner > /dev/null || exit 1; \
	done
	@grep -h '^\(CLOCK\|REGISTERS\|SRAMS\) ' $(FLOW)/logs/asap7/dtpack/base/clock_trees_*.log

# reads of landed lines lost to response writes, and the runs of back-to-back
# responses, in the spread-latency run; landing-probe-1.0 takes release 1.0's
# landing buffer, packer and model, whose run fails its rate check
PROBE_RUN = +test=pack16 +latency_min=1 +per_engine=32
PROBE_RTL ?= $(RTL_FILES)
PROBE_MODEL ?= model/dtpack_model.sv
PROBE_DIR ?= $(BUILD_DIR)/probe/current
PROBE_SOURCES = $(PROBE_RTL) $(sort $(wildcard tb/macros/*.sv)) tb/cells/ICGx1_ASAP7_75t_L.sv $(PROBE_MODEL) \
  tb/dtpack_tb_pkg.sv tb/dtpack_tb.sv tests/probes/landing_probe.sv
RELEASE_1_0 = bccf37e

.PHONY: landing-probe landing-probe-1.0

landing-probe:
	@mkdir -p $(PROBE_DIR)
	@$(PROBE_SIM) $(PROBE_RUN) > $(PROBE_DIR)/probe.log 2>&1; \
	grep -E '^PROBE|^pack16:|^BENCH' $(PROBE_DIR)/probe.log; \
	[ $$(grep -c '^PROBE' $(PROBE_DIR)/probe.log) -eq 3 ] || { echo "landing-probe: no count for every engine"; exit 1; }

landing-probe-1.0:
	rm -rf $(BUILD_DIR)/probe/release_1.0
	mkdir -p $(BUILD_DIR)/probe/release_1.0/rtl $(BUILD_DIR)/probe/release_1.0/model
	cp $(RTL_FILES) $(BUILD_DIR)/probe/release_1.0/rtl
	for file in rtl/landing_buffer.sv rtl/byte_packer.sv model/dtpack_model.sv; do \
	  git show $(RELEASE_1_0):$$file > $(BUILD_DIR)/probe/release_1.0/$$file || exit 1; \
	done
	$(MAKE) --no-print-directory landing-probe PROBE_DIR=$(BUILD_DIR)/probe/release_1.0 \
	  PROBE_RTL="$(addprefix $(BUILD_DIR)/probe/release_1.0/,$(RTL_FILES))" \
	  PROBE_MODEL=$(BUILD_DIR)/probe/release_1.0/model/dtpack_model.sv

# Flit shares on a saturated flit port at six and eight engines, with
# m_axis_tready high and repeating 1,1,1,0,0, and the dense rate of eight
# engines, each run a build of its own engine count. The bench never
# overrides the design's parameters, so each engine count gets a copy of the
# RTL in the build folder whose top sets that count as its default.
# flit-share-before takes the flit port, round robin, merge stage and model
# of the revision before the grant fix, whose runs fail.
FLIT_SHARE_RUNS = 6:flit_share 6:flit_share:11100 8:flit_share 8:flit_share:11100 8:dense_rate
FLIT_SHARE_RTL ?= $(RTL_FILES)
FLIT_SHARE_MODEL ?= model/dtpack_model.sv
FLIT_SHARE_DIR ?= $(BUILD_DIR)/flit_share/current
FLIT_SHARE_BENCH = $(sort $(wildcard tb/macros/*.sv)) tb/cells/ICGx1_ASAP7_75t_L.sv \
  $(FLIT_SHARE_MODEL) tb/dtpack_tb_pkg.sv tb/dtpack_tb.sv
FLIT_SHARE_DEFAULT = ^  parameter int NUM_ENGINES = [0-9]*$$
FLIT_SHARE_BEFORE = 342f022
FLIT_SHARE_BEFORE_DIR = $(BUILD_DIR)/flit_share/$(FLIT_SHARE_BEFORE)

.PHONY: flit-share flit-share-before

flit-share:
	@rm -rf $(FLIT_SHARE_DIR) && mkdir -p $(FLIT_SHARE_DIR); status=0; \
	for run in $(FLIT_SHARE_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); \
	  name=$$2_$$1$${3:+_$$3}; log=$(FLIT_SHARE_DIR)/$$name.log; rtl=$(FLIT_SHARE_DIR)/rtl_$$1; \
	  if [ ! -d $$rtl ]; then \
	    mkdir -p $$rtl && cp $(FLIT_SHARE_RTL) $$rtl/ || exit 1; \
	    [ $$(grep -c '$(FLIT_SHARE_DEFAULT)' $$rtl/dtpack.sv) -eq 1 ] || { echo "flit-share: no single NUM_ENGINES default in dtpack.sv"; exit 1; }; \
	    sed -i "s/$(FLIT_SHARE_DEFAULT)/  parameter int NUM_ENGINES = $$1/" $$rtl/dtpack.sv; \
	    grep -q "^  parameter int NUM_ENGINES = $$1$$" $$rtl/dtpack.sv || { echo "flit-share: NUM_ENGINES not set to $$1"; exit 1; }; \
	  fi; \
	  sources=; for file in $(notdir $(FLIT_SHARE_RTL)); do sources="$$sources $$rtl/$$file"; done; \
	  $(call bench_sim,$$1,$$sources $(FLIT_SHARE_BENCH)) +test=$$2 $${3:++tready=$$3} > $$log 2>&1; code=$$?; \
	  summary=$$(grep -E "^$$2: [0-9]+ engines" $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "flit-share: $$name passed, $$summary"; \
	  else \
	    echo "flit-share: $$name failed, exit $$code, $${summary:-no result} ($$(grep -m 1 -E '^BENCH FAIL|$(SIM_ERROR_LINES)' $$log))"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

flit-share-before:
	rm -rf $(FLIT_SHARE_BEFORE_DIR)
	mkdir -p $(FLIT_SHARE_BEFORE_DIR)/rtl $(FLIT_SHARE_BEFORE_DIR)/model
	cp $(RTL_FILES) $(FLIT_SHARE_BEFORE_DIR)/rtl
	for file in rtl/flit_port.sv rtl/round_robin.sv rtl/merge_stage.sv model/dtpack_model.sv; do \
	  git show $(FLIT_SHARE_BEFORE):$$file > $(FLIT_SHARE_BEFORE_DIR)/$$file || exit 1; \
	done
	$(MAKE) --no-print-directory flit-share FLIT_SHARE_DIR=$(FLIT_SHARE_BEFORE_DIR)/runs \
	  FLIT_SHARE_RTL="$(addprefix $(FLIT_SHARE_BEFORE_DIR)/,$(RTL_FILES))" \
	  FLIT_SHARE_MODEL=$(FLIT_SHARE_BEFORE_DIR)/model/dtpack_model.sv

# The pack rate at host latencies drawn uniformly from 1 to 237 cycles: 32
# descriptors of 4 KiB on each of the three engines, in 8- and 16-byte blocks,
# eight simulator seeds each. The rate is measured over the middle three quarters
# of the bytes. The integration notes' host DMA table quotes the range.
SPREAD_SEEDS = 1 2 3 4 5 6 7 8
SPREAD_DIR = $(BUILD_DIR)/spread_latency

.PHONY: spread-latency

spread-latency:
	@rm -rf $(SPREAD_DIR) && mkdir -p $(SPREAD_DIR); status=0; \
	for block in 8 16; do \
	  for seed in $(SPREAD_SEEDS); do \
	    log=$(SPREAD_DIR)/block$${block}_seed$$seed.log; \
	    $(call bench_sim,3,$(RTL_FILES) $(FLIT_SHARE_BENCH),$$seed) +test=pack16 +latency_min=1 +per_engine=32 \
	      +block=$$block > $$log 2>&1; code=$$?; \
	    rate=$$(sed -n 's/^pack16: .*, \([0-9.]*\) bytes per engine per cycle$$/\1/p' $$log); \
	    if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && [ -n "$$rate" ]; then \
	      echo "spread-latency: $$block-byte blocks, seed $$seed: $$rate bytes per engine per cycle"; \
	      echo "$$block $$rate" >> $(SPREAD_DIR)/rates.txt; \
	    else \
	      echo "spread-latency: $$block-byte blocks, seed $$seed failed, exit $$code, $${rate:-no rate}"; status=1; \
	    fi; \
	  done; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	awk '{ n[$$1]++; if (!($$1 in lo) || $$2 < lo[$$1]) lo[$$1] = $$2; if ($$2 > hi[$$1]) hi[$$1] = $$2 } \
	  END { for (b in n) printf "spread-latency: %s-byte blocks, %d seeds: %s to %s bytes per engine per cycle\n", b, n[b], lo[b], hi[b] }' \
	  $(SPREAD_DIR)/rates.txt | sort -n -k2

# threshold mix, clock gating and utilization at the floorplan and on the
# final layout
.PHONY: stats

stats: final
	@for stage in floorplan final; do \
	  echo "$$stage:"; \
	  FLOW_HOME=$(FLOW_HOME) DEF=$(FLOW)/$$stage.def openroad -exit -no_init scripts/design_stats.tcl \
	    > $(BUILD_DIR)/stats_$$stage.log 2>&1 || { tail -3 $(BUILD_DIR)/stats_$$stage.log; exit 1; }; \
	  grep -q '^STATS DONE' $(BUILD_DIR)/stats_$$stage.log || { echo "stats: no result for $$stage"; exit 1; }; \
	  grep -E '^(threshold|clock gates|cell area)' $(BUILD_DIR)/stats_$$stage.log; \
	done

# the test command
ci: signoff-function xcheck random-start check-floorplan fault-grid signoff-early scan-flush check-flow equiv-final eco-bench flit-share

# hand-off views of a routed layout; each revision names its own database and
# folder
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_DIR ?= $(BUILD_DIR)/views/base
VIEWS_IR ?= $(BUILD_DIR)/signoff/dtpack/ir

# one session of the layout tool on that layout
define views_session
	$(LAYOUT) run NUM_CORES=4 LOG_DIR=$(VIEWS_DIR)/work RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2) \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(3) > /dev/null || { tail -5 $(VIEWS_DIR)/work/$(2).log; exit 1; }
endef

.PHONY: views run-views

views:
	@start=$$(date +%s); $(MAKE) --no-print-directory run-views; status=$$?; \
	echo "views: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]

# The timing models are written one corner to a session, because with both
# corners loaded the fast model takes the slow corner's minimum periods. Their
# constraints leave out the input drivers, so that no driver outside the block
# is counted into the arcs.
run-views:
	@test -f $(VIEWS_ODB) -a -f $(VIEWS_GDS) || { echo "views: no layout $(VIEWS_ODB) with its GDS"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/sdc $(VIEWS_DIR)/reports $(VIEWS_DIR)/work
	cp $(VIEWS_GDS) $(VIEWS_DIR)/dtpack.gds
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/sdc
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEWS_DIR)/work/model.sdc
	! grep -q set_driving_cell $(VIEWS_DIR)/work/model.sdc
	$(call views_session,views_abstract,abstract,VIEWS_CORNER=slow)
	for corner in slow fast; do \
	  $(call views_session,views,model_$$corner,VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS_DIR)/work/model.sdc); \
	done
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call views_session,views_timing,$${mode}_$$corner,VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	      VIEWS_SDC=$(CURDIR)/constraints/$$mode.sdc); \
	  done; \
	done
	@grep -h 'worst slack' $(VIEWS_DIR)/reports/*.rpt
	@if [ -d $(VIEWS_IR) ]; then cp -rp $(VIEWS_IR) $(VIEWS_DIR)/reports/ir; \
	else echo "views: no drop report in $(VIEWS_IR), which only sign-off's whole run writes"; fi
	@$(VIEW) run NUM_CORES=4 LOG_DIR=$(VIEWS_DIR)/work RUN_SCRIPT=$(CURDIR)/flow/views_check.tcl RUN_LOG_NAME_STEM=check \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_IR=$(VIEWS_IR) > /dev/null; status=$$?; \
	grep -E '^(VIEWS|layout:|netlist:|dtpack)' $(VIEWS_DIR)/work/check.log; [ $$status -eq 0 ]

# ECO revision: copies of the RTL, the model and the bench with the patches of
# eco/ applied, under the build folder, so that the base files still build the
# base

ECO_TOOLS ?= tools/eco.mk
-include $(ECO_TOOLS)

ECO_DIR = $(BUILD_DIR)/eco
ECO_RTL_DIR ?= $(ECO_DIR)/rtl
ECO_RTL_FILES = $(addprefix $(ECO_RTL_DIR)/,$(notdir $(RTL_FILES)))
ECO_INCLUDE = $(ECO_DIR)/tb
ECO_BENCH_SOURCES = $(ECO_RTL_FILES) $(sort $(wildcard tb/macros/*.sv)) tb/cells/ICGx1_ASAP7_75t_L.sv \
  $(ECO_DIR)/model/dtpack_model.sv $(ECO_DIR)/tb/dtpack_tb_pkg.sv $(ECO_DIR)/tb/dtpack_tb.sv
ECO_TESTS = eco_strobe eco_level eco_nested eco_reentry eco_close_outer eco_inner_stale eco_only_loop eco_level0 \
  eco_count_bits eco_blocks eco_toggle eco_axil_reset eco_core_reset
ECO_LOG_DIR ?= $(ECO_DIR)/bench
ECO_BENCH_ARGS ?= --base $(addprefix +test=,$(ECO_TESTS))

.PHONY: eco-rtl eco-sources eco-bench eco-mutants eco-xcheck eco-synth eco-equiv-off run-eco-bench run-eco-synth

eco-rtl:
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -d $(ECO_DIR) -p1 -s --no-backup-if-mismatch < eco/rtl.patch

eco-sources: eco-rtl
	rm -rf $(ECO_DIR)/model $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)/model $(ECO_DIR)/tb
	cp model/dtpack_model.sv $(ECO_DIR)/model
	cp tb/dtpack_tb.sv tb/dtpack_tb_pkg.sv eco/eco_tests.svh $(ECO_DIR)/tb
	patch -d $(ECO_DIR) -p1 -s --no-backup-if-mismatch < eco/model.patch
	patch -d $(ECO_DIR) -p1 -s --no-backup-if-mismatch < eco/tb.patch

# every ECO run, then every base run with the bit clear
eco-bench: eco-sources
	$(MAKE) --no-print-directory run-eco-bench

run-eco-bench:
	@test -n "$(ECO_SIM)" || { echo "eco: no simulator command in $(ECO_TOOLS)"; exit 1; }
	@python3 eco/bench.py --command '$(ECO_SIM)' --logs $(ECO_LOG_DIR) $(ECO_BENCH_ARGS)

# each mutant of the ECO logic must fail some run
eco-mutants: eco-sources
	@for mutant in $(sort $(wildcard eco/mutants/*.patch)); do \
	  name=$$(basename $$mutant .patch); \
	  rm -rf $(ECO_DIR)/mutants/$$name && mkdir -p $(ECO_DIR)/mutants/$$name; \
	  cp -r $(ECO_DIR)/rtl $(ECO_DIR)/mutants/$$name/rtl; \
	  patch -d $(ECO_DIR)/mutants/$$name -p1 -s --no-backup-if-mismatch < $$mutant || exit 1; \
	  echo "$$name: $$(head -1 $$mutant | sed 's/^# //')"; \
	  $(MAKE) --no-print-directory run-eco-bench ECO_RTL_DIR=$(ECO_DIR)/mutants/$$name/rtl \
	    ECO_LOG_DIR=$(ECO_DIR)/mutants/$$name/bench ECO_BENCH_ARGS="--mutant $(ECO_BENCH_ARGS)" || exit 1; \
	done

# four-state reset check of the patched RTL, whose two copies of the bit have
# no reset
eco-xcheck: eco-rtl
	$(MAKE) --no-print-directory run-xcheck BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# the patched RTL through the base's synthesis script, with the hints for the
# equivalence checker
eco-synth: eco-rtl
	$(MAKE) --no-print-directory run-eco-synth EQUIV_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"

run-eco-synth:
	mkdir -p $(EQUIV_DIR)
	$(EQUIV_SYNTHESIZE) > $(EQUIV_DIR)/synth.log 2>&1

# The patched RTL with the bit unused against the base: skip and the read of
# bit 1 are cut to 0, and both RTL are proved equal to the netlist of the cut
# copy. Holding the write data at 0 instead would also fix bit 1 of every
# microcode half-word.
ECO_CUT_FILES = $(addprefix $(ECO_DIR)/cut/rtl/,$(notdir $(RTL_FILES)))

eco-equiv-off: eco-rtl
	rm -rf $(ECO_DIR)/cut
	mkdir -p $(ECO_DIR)/cut
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/cut/rtl
	patch -d $(ECO_DIR)/cut -p1 -s --no-backup-if-mismatch < eco/cut.patch
	$(MAKE) --no-print-directory run-equiv EQUIV_DIR=$(ECO_DIR)/equiv_cut RTL_FILES="$(ECO_CUT_FILES)" \
	  NETLIST=$(ECO_DIR)/equiv_cut/syn/dtpack.v
	rm -rf $(ECO_DIR)/cut_netlist.v && cp $(ECO_DIR)/equiv_cut/syn/dtpack.v $(ECO_DIR)/cut_netlist.v
	$(MAKE) --no-print-directory run-equiv EQUIV_DIR=$(ECO_DIR)/equiv_base NETLIST=$(ECO_DIR)/cut_netlist.v

# ECO revision on the routed base database
include eco/layout.mk
