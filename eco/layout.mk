# ECO layout: the base's final database patched for the skip of zero count
# loads, its equivalence to the patched RTL, its scan flush and the count of
# changed base cells

-include tools/eco_layout.mk

ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_BASE_ODB ?= $(RESULTS)/6_final.odb
ECO_BASE_SDC ?= $(RESULTS)/6_final.sdc
ECO_BASE_NETLIST ?= $(RESULTS)/6_final.v
ECO_BASE_DEF ?= $(FLOW)/final.def
ECO_BASE_CHAINS ?= $(FLOW)/reports/asap7/dtpack/base/scan_chains.txt
ECO_REFERENCE = $(ECO_LAYOUT_DIR)/syn/dtpack.v
ECO_PATCH = $(ECO_LAYOUT_DIR)/patch.tcl

.PHONY: eco-layout eco-equiv eco-scan-flush eco-count run-eco-layout

# the base's final database, netlist and DEF come from its layout's last stage
eco-layout: eco-rtl final
	@start=$$(date +%s); $(MAKE) --no-print-directory run-eco-layout; status=$$?; \
	echo "eco-layout: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]

# the reference synthesis gives the patch its gates; the patch is checked
# against it by simulation before the layout is touched
run-eco-layout:
	rm -rf $(ECO_LAYOUT_DIR)
	mkdir -p $(ECO_LAYOUT_DIR)/logs
	$(MAKE) --no-print-directory run-eco-synth EQUIV_DIR=$(ECO_LAYOUT_DIR) RTL_FILES="$(ECO_RTL_FILES)"
	python3 eco/layout/derive.py $(ECO_BASE_NETLIST) $(ECO_REFERENCE) $(ECO_PATCH) --platform $(PLATFORM_DIR) \
	  > $(ECO_LAYOUT_DIR)/derive.log 2>&1 || { tail -5 $(ECO_LAYOUT_DIR)/derive.log; exit 1; }
	@grep '^derive:' $(ECO_LAYOUT_DIR)/derive.log
	$(ECO_PLACE_ROUTE) > /dev/null || { tail -20 $(ECO_LAYOUT_DIR)/logs/eco.log; exit 1; }
	@grep '^eco:' $(ECO_LAYOUT_DIR)/logs/eco.log
	$(ECO_REPORT) > /dev/null || { tail -5 $(ECO_LAYOUT_DIR)/logs/report.log; exit 1; }
	@head -8 $(ECO_LAYOUT_DIR)/reports/6_final_summary.txt
	$(ECO_GDS) > $(ECO_LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -5 $(ECO_LAYOUT_DIR)/logs/gds.log; exit 1; }

# The routed ECO netlist against the patched RTL, in two proofs: the base's
# recipe proves the patched RTL's own synthesis (the netlist that the patch
# was taken from) equal to that RTL, and the ECO netlist is then proved equal
# to that synthesis. The synthesis hints name the gates of the patched
# synthesis, which the ECO netlist does not share, and with them the direct
# proof found no relation between the registers in 18 minutes.
ECO_EQUIV_DIR = $(ECO_LAYOUT_DIR)/equiv_layout

.PHONY: run-eco-equiv

eco-equiv: eco-rtl
	$(MAKE) --no-print-directory run-equiv EQUIV_DIR=$(ECO_LAYOUT_DIR)/equiv_rtl RTL_FILES="$(ECO_RTL_FILES)" \
	  NETLIST=$(ECO_LAYOUT_DIR)/equiv_rtl/syn/dtpack.v
	cmp $(ECO_LAYOUT_DIR)/equiv_rtl/syn/dtpack.v $(ECO_REFERENCE)
	$(MAKE) --no-print-directory run-eco-equiv

run-eco-equiv:
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in $(ECO_EQUIV_DIR)/out
	python3 scripts/strip_ports.py $(ECO_REFERENCE) $(ECO_EQUIV_DIR)/in/golden.v --top dtpack --port scan_out
	python3 scripts/strip_ports.py $(ECO_LAYOUT_DIR)/results/6_final.v $(ECO_EQUIV_DIR)/in/netlist.v --top dtpack \
	  --port scan_out
	$(ECO_EQUIV_JOB) > $(ECO_EQUIV_DIR)/job.yaml
	@cd $$(realpath $(ECO_EQUIV_DIR)) && start=$$(date +%s); \
	$(EQUIV_PROVE) > out/run.log 2>&1; status=$$?; \
	echo "eco-equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	python3 $(CURDIR)/scripts/equiv_verdict.py out/report.json $$status

eco-scan-flush:
	$(MAKE) --no-print-directory run-scan-flush SCAN_DIR=$(ECO_LAYOUT_DIR)/scan SCAN_ODB=$(ECO_LAYOUT_DIR)/results/6_final.odb \
	  SCAN_CHAINS=$(ECO_LAYOUT_DIR)/scan_chains.txt

ECO_COUNT_LIMIT ?= 1

eco-count:
	python3 scripts/eco_count.py $(ECO_BASE_DEF) $(ECO_LAYOUT_DIR)/results/6_final.def --percent $(ECO_COUNT_LIMIT)

# sign-off of the ECO revision, after its own checks, and its hand-off views
.PHONY: signoff-eco

# the project's own checks of the ECO layout run first, and sign-off runs
# even when one of them fails, so that every revision has its verdict
signoff-eco: eco-sources eco-layout
	@status=0; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-scan-flush || status=1; \
	$(MAKE) --no-print-directory eco-count || status=1; \
	signoff run signoff/dtpack_eco.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/dtpack_eco || status=$$?; \
	$(MAKE) --no-print-directory views VIEWS_ODB=$(ECO_LAYOUT_DIR)/results/6_final.odb VIEWS_DIR=$(BUILD_DIR)/views/eco \
	  VIEWS_IR=$(BUILD_DIR)/signoff/dtpack_eco/ir || status=1; \
	exit $$status
