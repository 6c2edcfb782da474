# ============================================================================
# synth.mk   Synthesis and equivalence with gatesyn and eqcheck
# ============================================================================

GATESYN       ?= gatesyn
EQCHECK       ?= eqcheck
SYNTH_THREADS ?= 4

comma := ,
space := $(subst ,, )

LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS  := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*) \
                     $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*))
# The layout swaps cells to SLVT on paths that miss the clock, so the
# equivalence checker reads the SLVT cells of the placed netlist as well
EQUIV_LIBS := $(SLOW_LIBS) $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib

# ============================================================================
# Synthesis
# ============================================================================

PORT_SYNTH_DIR := $(dir $(PORT_NETLIST))
TOP_SYNTH_DIR  := $(dir $(TOP_NETLIST))

$(PORT_NETLIST): tools/synth.tcl designs/egs_port.json $(PORT_SDC) $(PORT_RTL)
	rm -rf $(PORT_SYNTH_DIR) && mkdir -p $(PORT_SYNTH_DIR)
	$(GATESYN) tools/synth.tcl -top egs_port -sdc $(PORT_SDC) -out $(PORT_SYNTH_DIR) \
	  -threads $(SYNTH_THREADS) -reset rst_n $(PORT_RTL) > $(PORT_SYNTH_DIR)synth.log 2>&1 \
	  || { tail -n 30 $(PORT_SYNTH_DIR)synth.log; exit 1; }
	cat $(PORT_SYNTH_DIR)summary.txt

# The partition is a black box here, and synthesis guesses its pins. With
# the partition's slow view read as well, the routed top missed setup by
# 96.7 ps in the pool's east queues (run 010), against +9.1 ps without it.
$(TOP_NETLIST): tools/synth.tcl designs/egs_top.json $(TOP_SDC) $(TOP_RTL)
	rm -rf $(TOP_SYNTH_DIR) && mkdir -p $(TOP_SYNTH_DIR)
	$(GATESYN) tools/synth.tcl -top egs_top -sdc $(TOP_SDC) -out $(TOP_SYNTH_DIR) \
	  -threads $(SYNTH_THREADS) -reset rst_n -reset hresetn -reset trst_n -box egs_port $(TOP_RTL) > $(TOP_SYNTH_DIR)synth.log 2>&1 \
	  || { tail -n 30 $(TOP_SYNTH_DIR)synth.log; exit 1; }
	cat $(TOP_SYNTH_DIR)summary.txt

synth-port: $(PORT_NETLIST)
synth-top: $(TOP_NETLIST)

# The same synthesis of either level from another copy of the RTL, for an
# ECO's reference netlist: $(1) output folder, $(2) RTL files, $(3) SDC
synth_port_copy = rm -rf $(1) && mkdir -p $(1) && \
  $(GATESYN) tools/synth.tcl -top egs_port -sdc $(3) -out $(1) \
    -threads $(SYNTH_THREADS) -reset rst_n $(2) > $(1)/synth.log 2>&1 \
  || { tail -n 30 $(1)/synth.log; exit 1; }

synth_top_copy = rm -rf $(1) && mkdir -p $(1) && \
  $(GATESYN) tools/synth.tcl -top egs_top -sdc $(3) -out $(1) \
    -threads $(SYNTH_THREADS) -reset rst_n -reset hresetn -reset trst_n -box egs_port $(2) > $(1)/synth.log 2>&1 \
  || { tail -n 30 $(1)/synth.log; exit 1; }

# ============================================================================
# Equivalence of the partition
# ============================================================================

# eqcheck refuses paths through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/. Scan outputs
# are compared in neither design, because stitching rewires them.
EQUIV_NETLIST ?= $(PORT_NETLIST)
EQUIV_DIR     := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/equiv/egs_port

equiv-port: $(PORT_NETLIST) $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top egs_port $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.found \
	  $(PORT_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/drop_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(PORT_SYNTH_DIR)stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'egs_port'"; \
	  echo "verilog_design2_top: 'egs_port'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS) $(MACRO_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml

eqcheck-port: equiv-port

.PHONY: synth-port synth-top equiv-port eqcheck-port
