# ECO layout: the patch script in laypnr on the base's final database, with
# the flow's settings; RESULTS_DIR points at the base so that the flow's
# loader finds it, and every output goes to ECO_OUT
ECO_PLACE_ROUTE = $(LAYOUT) run NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/eco/layout/eco.tcl RUN_LOG_NAME_STEM=eco \
  RESULTS_DIR=$(dir $(ECO_BASE_ODB)) LOG_DIR=$(ECO_LAYOUT_DIR)/logs REPORTS_DIR=$(ECO_LAYOUT_DIR)/reports \
  OBJECTS_DIR=$(ECO_LAYOUT_DIR)/objects ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_BASE_SDC=$(ECO_BASE_SDC) \
  ECO_PATCH=$(ECO_PATCH) ECO_CHAINS=$(ECO_BASE_CHAINS) ECO_OUT=$(ECO_LAYOUT_DIR)

# the project's stage report on the ECO's results, then the stock flow's GDS
# merge of its DEF
ECO_STAGE = RESULTS_DIR=$(ECO_LAYOUT_DIR)/results LOG_DIR=$(ECO_LAYOUT_DIR)/logs REPORTS_DIR=$(ECO_LAYOUT_DIR)/reports \
  OBJECTS_DIR=$(ECO_LAYOUT_DIR)/objects
ECO_REPORT = $(LAYOUT) run NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=report $(ECO_STAGE) \
  REPORT_STAGE=6_final REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc
ECO_GDS = $(LAYOUT) do-gds NUM_CORES=4 $(ECO_STAGE)

# eqcheck job for the ECO netlist against the patched RTL's synthesis: the
# base's job with that netlist as the golden design and no hints
ECO_EQUIV_JOB = sed -e 's|@PLATFORM_DIR@|$(PLATFORM_DIR)|' -e "s|\['in/reference.v', 'in/reference.v.boxes'\]|in/golden.v|" \
  -e "s|\['in/netlist.v', 'in/reference.v.boxes'\]|in/netlist.v|" -e '/^hints:/d' tools/equiv.yaml
