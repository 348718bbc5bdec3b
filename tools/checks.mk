# four-state reset check
XCHECK_SIM = poppy sim --threads 4 --build-threads 4 $(XCHECK_SOURCES) --top xcheck_tb --seed 1

# random start: the design in two states, its flops drawn with the seed given
random_start_sim = poppy sim --threads 4 --build-threads 4 --two-state=random:$(1) --two-state-module dtpack \
  $(RANDOM_START_SOURCES) --top dtpack_tb --seed 1
SIM_ERROR_LINES = ^ERROR:

# the testbench with the landing probe bound in
PROBE_SIM = poppy sim --threads 4 --build-threads 4 $(PROBE_SOURCES) --top dtpack_tb --seed 1

# the testbench told the engine count given, on sources built for it
bench_sim = poppy sim --threads 4 --build-threads 4 -G NUM_ENGINES=$(1) $(2) --top dtpack_tb --seed $(or $(3),1)

# equivalence: the synthesis script again for its hints, the reference and the
# proof. eqcheck refuses paths through links and inputs in its own folder, so
# it runs in the real build/equiv with its inputs in the folders below.
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_SYNTHESIZE = PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/equiv_synth.tcl $(EQUIV_DIR)/syn $(RTL_FILES)
EQUIV_REFERENCE = gatesyn ref --top dtpack $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
  --findings $(EQUIV_DIR)/reference.findings -o $(EQUIV_DIR)/reference.v $(RTL_FILES)
EQUIV_JOB = sed 's|@PLATFORM_DIR@|$(PLATFORM_DIR)|' tools/equiv.yaml
EQUIV_PROVE = eqcheck --config job.yaml

# scan flush: the netlist from the layout database, then a zero-delay run
# with the kit's cell models. These exist for the regular threshold only, so
# the make rule copies them under the names of the LVT and SLVT cells.
SCAN_WRITE_NETLIST = ODB_FILE=$(SCAN_DIR)/layout.odb VERILOG_FILE=$(SCAN_DIR)/netlist.v \
  laypnr -threads 4 -exit $(FLOW_HOME)/scripts/write_verilog.tcl
SCAN_MODELS = $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
SCAN_SIM = poppy sim --threads 4 --build-threads 4 -nospecify $(SCAN_DIR)/cells/*.v $(sort $(wildcard tb/macros/*.sv)) \
  $(SCAN_DIR)/netlist.v tb/scan_tb.sv --top scan_tb --seed 1 +chains=$(SCAN_DIR)/chain_lengths.hex

# the netlist of a layout database, for the equivalence proof
WRITE_NETLIST = laypnr -threads 4 -exit $(FLOW_HOME)/scripts/write_verilog.tcl
