# ============================================================================
# sim.mk   Scan shift and reset simulations with poppy
# ============================================================================

POPPY       ?= poppy
SIM_THREADS ?= 4
SIM_DIR     := $(BUILD)/checks

# ----------------------------------------------------------------------------
# Simulator and cell models
# ----------------------------------------------------------------------------

# Netlists run without delays, so the kit's specify blocks are dropped.
SIM = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify

KIT_MODEL_DIR  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS     := $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v)) $(KIT_MODEL_DIR)/empty.v
FLAVOUR_MODELS := $(SIM_DIR)/cells/flavours.v
SIM_CELLS       = $(addprefix -v ,$(KIT_MODELS) $(FLAVOUR_MODELS))

$(FLAVOUR_MODELS): checks/scan_shift/flavour_cells.tcl
	mkdir -p $(dir $@)
	tclsh $< $@ $(KIT_MODELS)

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The BIST and reset benches run clk at the grade's period. Scan shift runs
# at 10 ns at both grades, so its runs take nothing of the grade but their
# output folders.
SIM_PERIOD ?= $(GRADE_PERIOD)

# A bench prints the period that clk ran at, which must be the grade's.
# $(1) log
sim_period = awk -v grade=$(GRADE_PERIOD) -v file=$(1) '/^CLOCK clk period / { ran = $$4 } \
  END { if (ran == "") { print "FAIL  no clk period printed: " file; exit 1 } \
        if (ran - grade > 0.0005 || grade - ran > 0.0005) { \
          printf "FAIL  clk ran at %s ns, not at the %s ns of GRADE=$(GRADE): %s\n", ran, grade, file; exit 1 } }' $(1)

# The case files list the lines that a failing run must print
define expect_lines
	@grep -v '^#\|^$$' $(1) | while read -r line; do \
	  if ! grep -qF -- "$$line" $(2); then \
	    echo "FAIL  $(2) does not report '$$line'"; exit 1; \
	  fi; \
	done
endef

# The check $(1) of the other grade, run at this grade's period, must fail
# with the lines of tests/cases/$(2)_inputs_$(GRADE).expected. Its output
# folder, named by $(3), is the case's own. The flow's final stamps are
# taken as they stand, so that the case never starts a layout run.
SIM_GRADE_CASES = $(SIM_DIR)/cases_final$(GRADE_SUFFIX)

define sim_grade_case
	@mkdir -p $(SIM_GRADE_CASES)
	@if $(MAKE) --no-print-directory -o $(call flow_stamps,egs_port)/final.done \
	    -o $(call flow_stamps,egs_top)/final.done $(1) GRADE=$(OTHER_GRADE) SIM_PERIOD=$(SIM_PERIOD) \
	    $(3)=$(SIM_GRADE_CASES)/$(2)_inputs_$(GRADE) > $(SIM_GRADE_CASES)/$(2)_inputs_$(GRADE).log 2>&1; then \
	  echo "FAIL  $(1) at GRADE=$(OTHER_GRADE) passed a run at the period of GRADE=$(GRADE)"; exit 1; \
	fi
	@grep '^FAIL' $(SIM_GRADE_CASES)/$(2)_inputs_$(GRADE).log
	$(call expect_lines,tests/cases/$(2)_inputs_$(GRADE).expected,$(SIM_GRADE_CASES)/$(2)_inputs_$(GRADE).log)
	@echo "PASS  $(1) at GRADE=$(OTHER_GRADE) refuses a run at the period of GRADE=$(GRADE)"
endef

# ============================================================================
# Scan shift
# ============================================================================

SCAN_BENCH         := rtl/egs_pkg.sv checks/scan_shift/scan_shift_chains.sv
SCAN_PORT_NETLIST  ?= $(PORT_PLACED_NETLIST)
SCAN_TOP_NETLIST   ?= $(call flow_results,egs_top)/3_place.v

# Bench $(1), design $(2), netlists $(3), log $(4). A run passes only with a
# zero exit and the bench's own PASS line, so a crash never passes.
scan_shift = flops=$$(tclsh checks/scan_shift/scan_flops.tcl $(2) $(3)) && \
  $(SIM) --top $(1) $(SCAN_BENCH) checks/scan_shift/$(1).sv $(3) $(MACRO_MODELS) $(SIM_CELLS) \
    +scan_flops=$$flops > $(4) 2>&1 && \
  grep -q '^SCAN SHIFT PASS' $(4)

define scan_report
	@if $(call scan_shift,$(1),$(2),$(3),$(4)); then \
	  grep -E '^chain|^SCAN SHIFT' $(4); \
	else \
	  grep -E '^ERROR|^chain' $(4) | sed 's/^ERROR: [^ ]* /  /' || tail -n 30 $(4); \
	  echo "SCAN SHIFT FAIL  see $(4)"; exit 1; \
	fi
endef

check-scan-port: $(SCAN_PORT_NETLIST) $(FLAVOUR_MODELS)
	@mkdir -p $(SIM_DIR)/scan_port
	$(call scan_report,scan_shift_port_tb,egs_port,$(SCAN_PORT_NETLIST),$(SIM_DIR)/scan_port/sim.log)

check-scan-top: $(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST) $(FLAVOUR_MODELS)
	@mkdir -p $(SIM_DIR)/scan_top
	$(call scan_report,scan_shift_top_tb,egs_top,$(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST),$(SIM_DIR)/scan_top/sim.log)

# ----------------------------------------------------------------------------
# Scan failing cases
# ----------------------------------------------------------------------------

# Fault $(1) in a copy of netlist $(2), simulated as $(3) with the partition
# netlists $(4), must fail with the lines of tests/cases/scan_$(1).expected
define scan_case
	@mkdir -p $(SIM_DIR)/cases
	tclsh tests/cases/scan_damage.tcl $(1) $(2) $(SIM_DIR)/cases/scan_$(1).v
	@if $(call scan_shift,$(3),$(if $(4),egs_top,egs_port),$(SIM_DIR)/cases/scan_$(1).v $(4),$(SIM_DIR)/cases/scan_$(1).log); then \
	  echo "FAIL  scan shift passed the $(1) case"; exit 1; \
	fi
	@grep '^ERROR' $(SIM_DIR)/cases/scan_$(1).log | sed 's/^ERROR: [^ ]* /  /'
	$(call expect_lines,tests/cases/scan_$(1).expected,$(SIM_DIR)/cases/scan_$(1).log)
	@echo "PASS  scan shift fails on the $(1) case"
endef

check-scan-cases: $(SCAN_PORT_NETLIST) $(FLAVOUR_MODELS)
	$(call scan_case,cut,$(SCAN_PORT_NETLIST),scan_shift_port_tb,)
	$(call scan_case,swap,$(SCAN_PORT_NETLIST),scan_shift_port_tb,)

check-scan-cases-top: $(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST) $(FLAVOUR_MODELS)
	$(call scan_case,mixed,$(SCAN_TOP_NETLIST),scan_shift_top_tb,$(SCAN_PORT_NETLIST))

# ----------------------------------------------------------------------------
# Scan shift on the routed netlists
# ----------------------------------------------------------------------------

PORT_FINAL_NETLIST ?= $(call flow_results,egs_port)/6_final.v
TOP_FINAL_NETLIST  ?= $(call flow_results,egs_top)/6_final.v

# The routed netlists follow the flow's final stamps. A missing one fails
# the run.
need_netlists = for netlist in $(1); do \
    [ -s $$netlist ] || { echo "FAIL  $$netlist is missing"; exit 1; }; \
  done

check-scan-port-final: $(call flow_stamps,egs_port)/final.done $(FLAVOUR_MODELS)
	@$(call need_netlists,$(PORT_FINAL_NETLIST))
	@mkdir -p $(SIM_DIR)/scan_port_final$(GRADE_SUFFIX)
	$(call scan_report,scan_shift_port_tb,egs_port,$(PORT_FINAL_NETLIST),$(SIM_DIR)/scan_port_final$(GRADE_SUFFIX)/sim.log)

# The top's netlist holds the partitions as instances of egs_port, which
# the partition's own routed netlist defines
check-scan-top-final: $(call flow_stamps,egs_port)/final.done $(call flow_stamps,egs_top)/final.done $(FLAVOUR_MODELS)
	@$(call need_netlists,$(TOP_FINAL_NETLIST) $(PORT_FINAL_NETLIST))
	@mkdir -p $(SIM_DIR)/scan_top_final$(GRADE_SUFFIX)
	$(call scan_report,scan_shift_top_tb,egs_top,$(TOP_FINAL_NETLIST) $(PORT_FINAL_NETLIST),$(SIM_DIR)/scan_top_final$(GRADE_SUFFIX)/sim.log)

# A chain cut in a copy of the routed partition must fail under the routed
# top once in each partition instance, and print the lines of
# tests/cases/scan_final_port_cut.expected
SCAN_FINAL_CASE := $(SIM_DIR)/cases_final$(GRADE_SUFFIX)/scan_port_cut

check-scan-cases-final: $(call flow_stamps,egs_port)/final.done $(call flow_stamps,egs_top)/final.done $(FLAVOUR_MODELS)
	@$(call need_netlists,$(TOP_FINAL_NETLIST) $(PORT_FINAL_NETLIST))
	@mkdir -p $(dir $(SCAN_FINAL_CASE))
	tclsh tests/cases/scan_damage.tcl cut $(PORT_FINAL_NETLIST) $(SCAN_FINAL_CASE).v
	@if $(call scan_shift,scan_shift_top_tb,egs_top,$(TOP_FINAL_NETLIST) $(SCAN_FINAL_CASE).v,$(SCAN_FINAL_CASE).log); then \
	  echo "FAIL  scan shift passed the routed partition with a cut chain"; exit 1; \
	fi
	@grep '^ERROR' $(SCAN_FINAL_CASE).log | sed 's/^ERROR: [^ ]* /  /'
	$(call expect_lines,tests/cases/scan_final_port_cut.expected,$(SCAN_FINAL_CASE).log)
	@instances=$$(grep -cE '^\s*egs_port\s' $(TOP_FINAL_NETLIST) || true); \
	cut_chains=$$(grep -c '^ERROR.*(clk): output unknown' $(SCAN_FINAL_CASE).log || true); \
	if [ "$$cut_chains" -ne "$$instances" ] || [ "$$instances" -eq 0 ]; then \
	  echo "FAIL  the cut shows in $$cut_chains chains, not once in each of $$instances partitions"; exit 1; \
	fi
	@echo "PASS  scan shift fails on the routed partition with a cut chain"

# ============================================================================
# Four-state reset
# ============================================================================

RESET_BENCH  := checks/grade_clock.sv checks/reset_sim/reset_sim_tb.sv
RESET_STARTS ?= unknown 1 random:1 random:2

# Sources $(1), start options $(2), log $(3). The RTL's own assertions are
# dropped, because they fire on unknown state in the first cycles before
# the reset arrives, and the bench runs judge them.
reset_sim = $(SIM) --no-assert $(2) --top reset_sim_tb $(1) $(RESET_BENCH) $(MACRO_MODELS) $(SIM_CELLS) \
    +period_ns=$(SIM_PERIOD) > $(3) 2>&1 && \
  grep -q '^RESET SIM PASS' $(3)

# Sources $(1), work folder $(2), starts $(3), title $(4). The start
# "unknown" runs in four states, every other start runs the top in two
# states from that value. Every run must pass at the grade's period and
# trace the same outputs after the release.
reset_runs = rm -rf $(2) && mkdir -p $(2) && failed=0; \
  for start in $(3); do \
    options=$$([ $$start = unknown ] || echo "--two-state=$$start --two-state-module egs_top"); \
    log=$(2)/start_$${start/:/_}.log; \
    if ! { $(call reset_sim,$(1),$$options,$$log); }; then \
      echo "FAIL  start $$start  see $$log"; \
      grep '^ERROR' $$log | sed 's/^ERROR: [^ ]* /  /' || tail -n 30 $$log; \
      failed=1; \
    elif ! $(call sim_period,$$log); then \
      failed=1; \
    else \
      echo "pass  start $$start  $$(grep '^TRACE' $$log)"; \
    fi; \
  done; \
  if [ $$failed -eq 0 ] && [ $$(cat $(2)/start_*.log | grep '^TRACE' | sort -u | wc -l) -ne 1 ]; then \
    echo "FAIL  the outputs after the release differ between start states"; failed=1; \
  fi; \
  if [ $$failed -eq 0 ]; then echo "RESET SIM PASS  $(4)"; else echo "RESET SIM FAIL"; fi; \
  [ $$failed -eq 0 ]

check-reset: $(FLAVOUR_MODELS)
	@$(call reset_runs,$(TOP_RTL),$(SIM_DIR)/reset_rtl$(GRADE_SUFFIX),$(RESET_STARTS),RTL from every start)

check-reset-netlist: $(TOP_NETLIST) $(PORT_NETLIST) $(FLAVOUR_MODELS)
	@$(call reset_runs,rtl/egs_pkg.sv $(TOP_NETLIST) $(PORT_NETLIST),$(SIM_DIR)/reset_netlist$(GRADE_SUFFIX),$(RESET_STARTS),netlists from every start)

RESET_FINAL_DIR ?= $(SIM_DIR)/reset_final$(GRADE_SUFFIX)

check-reset-final: $(call flow_stamps,egs_port)/final.done $(call flow_stamps,egs_top)/final.done $(FLAVOUR_MODELS)
	@$(call need_netlists,$(TOP_FINAL_NETLIST) $(PORT_FINAL_NETLIST))
	@$(call reset_runs,rtl/egs_pkg.sv $(TOP_FINAL_NETLIST) $(PORT_FINAL_NETLIST),$(RESET_FINAL_DIR),$(RESET_STARTS),routed netlists from every start)

# ----------------------------------------------------------------------------
# Reset failing cases
# ----------------------------------------------------------------------------

# Patch $(1) on a copy of the RTL, run from starts $(2), must fail with the
# lines of tests/cases/$(1).expected
RESET_CASE_DIR := $(SIM_DIR)/cases$(GRADE_SUFFIX)

define reset_case
	@rm -rf $(RESET_CASE_DIR)/$(1) && mkdir -p $(RESET_CASE_DIR)/$(1)/rtl
	@cp $(TOP_RTL) $(RESET_CASE_DIR)/$(1)/rtl/
	patch -s -p1 -d $(RESET_CASE_DIR)/$(1) < tests/cases/$(1).patch
	@if ( $(call reset_runs,$(addprefix $(RESET_CASE_DIR)/$(1)/,$(TOP_RTL)),$(RESET_CASE_DIR)/$(1)/runs,$(2),) ) \
	    > $(RESET_CASE_DIR)/$(1).log; then \
	  echo "FAIL  reset simulation passed tests/cases/$(1).patch"; exit 1; \
	fi
	@grep -E 'FAIL' $(RESET_CASE_DIR)/$(1).log
	$(call expect_lines,tests/cases/$(1).expected,$(RESET_CASE_DIR)/$(1).log)
	@echo "PASS  reset simulation fails on tests/cases/$(1).patch"
endef

# The second case runs in two states only, to show that a start state seen
# at the outputs is caught without the four-state run.
check-reset-cases: $(FLAVOUR_MODELS)
	$(call reset_case,reset_unreset_register,unknown)
	$(call reset_case,reset_unreset_tdo,0 1)

# The reset input of a copy of the routed partition is left open, and the
# copy runs under the routed top in four states. The run must fail with the
# lines of tests/cases/reset_final_open_input.expected.
RESET_FINAL_CASE := $(SIM_DIR)/cases_final$(GRADE_SUFFIX)/reset_open_input

check-reset-cases-final: $(call flow_stamps,egs_port)/final.done $(call flow_stamps,egs_top)/final.done $(FLAVOUR_MODELS)
	@$(call need_netlists,$(TOP_FINAL_NETLIST) $(PORT_FINAL_NETLIST))
	@rm -rf $(RESET_FINAL_CASE) && mkdir -p $(RESET_FINAL_CASE)
	tclsh tests/cases/reset_final_damage.tcl rst_n $(PORT_FINAL_NETLIST) $(RESET_FINAL_CASE)/egs_port.v
	@if ( $(call reset_runs,rtl/egs_pkg.sv $(TOP_FINAL_NETLIST) $(RESET_FINAL_CASE)/egs_port.v,$(RESET_FINAL_CASE)/runs,unknown,) ) \
	    > $(RESET_FINAL_CASE).log; then \
	  echo "FAIL  reset simulation passed the routed partition with its reset input open"; exit 1; \
	fi
	@grep -E 'FAIL' $(RESET_FINAL_CASE).log
	$(call expect_lines,tests/cases/reset_final_open_input.expected,$(RESET_FINAL_CASE).log)
	@echo "PASS  reset simulation fails on the routed partition with its reset input open"
	$(call sim_grade_case,check-reset-final,reset,RESET_FINAL_DIR)

.PHONY: check-scan-port check-scan-top check-scan-cases check-scan-cases-top
.PHONY: check-scan-port-final check-scan-top-final check-scan-cases-final
.PHONY: check-reset check-reset-netlist check-reset-cases check-reset-final check-reset-cases-final

# ============================================================================
# Memory BIST on the routed netlists
# ============================================================================

BIST_BENCH        := rtl/egs_pkg.sv checks/grade_clock.sv checks/bist_final/bist_final_pkg.sv checks/bist_final/bist_macro_monitor.sv
BIST_MACRO_MODELS ?= $(MACRO_MODELS)
BIST_DIR          ?= $(SIM_DIR)/bist_final$(GRADE_SUFFIX)

# The engine's RTL names its March and lists the elements, which every bank
# must be seen to receive
bist_march_name = sed -n 's|^// egs_mbist.sv *\(March [^ ]*\) memory test engine$$|\1|p' rtl/egs_mbist.sv
bist_march      = sed -n 's|^ *// Elements: ||p' rtl/egs_mbist.sv

# Bench $(1), netlists $(2), log $(3). A run passes only with a zero exit
# and the bench's own PASS line.
bist_final = name=$$($(bist_march_name)) && march=$$($(bist_march)) && \
  if [ -z "$$name" ] || [ -z "$$march" ]; then \
    echo "FAIL  rtl/egs_mbist.sv names no March or lists no elements" > $(3); false; \
  else \
    $(SIM) --top $(1) $(BIST_BENCH) checks/bist_final/$(1).sv $(2) $(BIST_MACRO_MODELS) $(SIM_CELLS) \
      "+march_name=$$name" "+march=$$march" +period_ns=$(SIM_PERIOD) > $(3) 2>&1 && \
    grep -q '^BIST FINAL PASS' $(3); \
  fi

# Title $(1), bench $(2), netlists $(3), log $(4). A run at another
# grade's period fails as well.
bist_run = if $(call bist_final,$(2),$(3),$(4)); then \
    echo "pass  $(1)"; grep '^engine' $(4); \
  else \
    echo "FAIL  $(1)  see $(4)"; \
    grep -E '^engine|^ERROR|^FAIL' $(4) | sed 's/^ERROR: [^ ]* /  /' || tail -n 30 $(4); \
    failed=1; \
  fi; \
  $(call sim_period,$(4)) || failed=1

# The routed netlists are taken as they stand, without the flow's stamps as
# prerequisites, which would start the layout flow wherever they look stale.
# Both runs are made and reported before the verdict.
bist-final: $(FLAVOUR_MODELS)
	@$(call need_netlists,$(TOP_FINAL_NETLIST) $(PORT_FINAL_NETLIST))
	@mkdir -p $(BIST_DIR)
	@failed=0; \
	$(call bist_run,partition netlist alone,bist_final_port_tb,$(PORT_FINAL_NETLIST),$(BIST_DIR)/port.log); \
	$(call bist_run,top netlist with four partitions,bist_final_top_tb,$(TOP_FINAL_NETLIST) $(PORT_FINAL_NETLIST),$(BIST_DIR)/top.log); \
	if [ $$failed -eq 0 ]; then \
	  echo "BIST FINAL PASS  5 engines and 32 banks over JTAG, the partition alone at its pins"; \
	else \
	  echo "BIST FINAL FAIL"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# BIST failing cases
# ----------------------------------------------------------------------------

# Patch $(1) on a copy of the macro models, run through bist-final with
# those models, must fail with the lines of tests/cases/bist_$(1).expected
BIST_CASE_DIR ?= $(SIM_DIR)/cases_final$(GRADE_SUFFIX)/bist

define bist_case
	@rm -rf $(BIST_CASE_DIR)/$(1) && mkdir -p $(BIST_CASE_DIR)/$(1)
	@cp --parents $(MACRO_MODELS) $(BIST_CASE_DIR)/$(1)/
	patch -s -p1 -d $(BIST_CASE_DIR)/$(1) < tests/cases/bist_$(1).patch
	@if $(MAKE) --no-print-directory bist-final BIST_DIR=$(BIST_CASE_DIR)/$(1) \
	    BIST_MACRO_MODELS="$(addprefix $(BIST_CASE_DIR)/$(1)/,$(MACRO_MODELS))" \
	    > $(BIST_CASE_DIR)/$(1).log 2>&1; then \
	  echo "FAIL  memory BIST passed tests/cases/bist_$(1).patch"; exit 1; \
	fi
	@if grep -q '^BIST FINAL PASS' $(BIST_CASE_DIR)/$(1).log; then \
	  echo "FAIL  memory BIST failed tests/cases/bist_$(1).patch but printed its PASS line"; exit 1; \
	fi
	@grep -E 'FAIL' $(BIST_CASE_DIR)/$(1).log
	$(call expect_lines,tests/cases/bist_$(1).expected,$(BIST_CASE_DIR)/$(1).log)
	@echo "PASS  memory BIST fails on tests/cases/bist_$(1).patch"
endef

bist-final-cases: $(FLAVOUR_MODELS)
	$(call bist_case,stuck_256x64)
	$(call bist_case,stuck_256x32)
	$(call bist_case,unknown_read)
	$(call sim_grade_case,bist-final,bist,BIST_DIR)

.PHONY: bist-final bist-final-cases
