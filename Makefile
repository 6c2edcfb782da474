# ============================================================================
# Makefile   Karst-EGS build, checks and sign-off
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD     := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

json_list = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))$(2)))")

TOP_RTL      := $(call json_list,designs/egs_top.json,['files'])
PORT_RTL     := $(call json_list,designs/egs_port.json,['files'])
BENCH_FILES  := $(call json_list,designs/egs_top.json,['bench']['files'])

# ============================================================================
# Speed grades
# ============================================================================

# GRADE=892 is the specification's 892.9 MHz, GRADE=1000 the 1.0 GHz grade.
# A grade's sign-off configurations, design descriptions, constraints and
# sign-off folders carry its suffix.
GRADES       := 892 1000
GRADE        ?= 892
grade_suffix  = $(if $(filter 1000,$(1)),_1000)
GRADE_SUFFIX := $(call grade_suffix,$(GRADE))
GRADE_PERIOD := $(if $(filter 1000,$(GRADE)),1.0,1.12)

ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of $(GRADES))
endif
MACRO_MODELS := $(wildcard tb/macros/*.sv)

# ============================================================================
# Results shared with the flow
# ============================================================================

PORT_NETLIST := $(BUILD)/synth/egs_port/egs_port.v
TOP_NETLIST  := $(BUILD)/synth/egs_top/egs_top.v

-include flow/flow.mk

# The partition's slow view, placed layout and placed netlist are named by
# the flow. Until it names them, the early run takes the netlist.
PORT_SLOW_LIB   ?= $(BUILD)/egs_port/views/egs_port_slow.lib
PORT_EARLY_FROM := $(or $(PORT_PLACED_DEF),$(PORT_NETLIST))

include tools/synth.mk
include tools/sim.mk
include checks/checks.mk
include flow/views.mk
include flow/power.mk
include eco/eco.mk

# ============================================================================
# RTL
# ============================================================================

# The clock gate wrapper holds a kit cell, whose model is read as a library
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LINT_DIR  := $(BUILD)/lint
LINT      := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-SPECIFYIGN \
             --timescale 1ns/1ps $(LINT_DIR)/kit.vlt -v $(KIT_CELLS)

rtl-lint:
	mkdir -p $(LINT_DIR)
	printf '`verilator_config\nlint_off -file "%s"\n' $(KIT_CELLS) > $(LINT_DIR)/kit.vlt
	$(LINT) --top-module egs_port $(PORT_RTL) $(MACRO_MODELS)
	$(LINT) --top-module egs_top $(TOP_RTL) $(MACRO_MODELS)

# ============================================================================
# Testbench
# ============================================================================

# Each run of the sign-off bench, built the way sign-off builds it, at the
# grade's period
BENCH_DIR := $(BUILD)/bench-verilator

bench:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module egs_tb \
	  -Mdir $(BENCH_DIR)/obj -o egs_tb $(TOP_RTL) $(MACRO_MODELS) $(BENCH_FILES) -v $(KIT_CELLS) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }
	failed=0; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
	  $(BENCH_DIR)/obj/egs_tb $$plusargs +period_ns=$(GRADE_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name (see $(BENCH_DIR)/$$name.log)"; failed=1; \
	  fi; \
	done < <(python3 -c "import json; print(*json.load(open('designs/egs_top.json'))['bench']['plusargs'], sep='\n')"); \
	exit $$failed

# ============================================================================
# Rate probe
# ============================================================================

# The bench with tests/cases/rate_probe.patch measures the rates of other bank
# orders and of four backlogs drained at once. Its runs are measurements,
# with no bar, and no part of sign-off.
PROBE_DIR  := $(BUILD)/probe-rates
PROBE_JOBS ?= 8

probe-rates:
	rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)/logs
	cp --parents $(BENCH_FILES) $(PROBE_DIR)
	patch -s -p1 -d $(PROBE_DIR) < tests/cases/rate_probe.patch
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module egs_tb \
	  -Mdir $(PROBE_DIR)/obj -o egs_tb $(TOP_RTL) $(MACRO_MODELS) $(addprefix $(PROBE_DIR)/,$(BENCH_FILES)) \
	  -v $(KIT_CELLS) > $(PROBE_DIR)/build.log 2>&1 || { tail -n 30 $(PROBE_DIR)/build.log; exit 1; }
	grep '^+' tests/cases/rate_probe.cases | xargs -P $(PROBE_JOBS) -I{} bash -c \
	  'log=$$(echo "{}" | tr -d "+" | tr " " ","); $(PROBE_DIR)/obj/egs_tb {} +period_ns=$(GRADE_PERIOD) > $(PROBE_DIR)/logs/$$log.log 2>&1 || true'
	python3 tb/rate_probe.py tests/cases/rate_probe.cases $(PROBE_DIR)/logs | tee $(PROBE_DIR)/summary.txt

# ============================================================================
# Sign-off in CI
# ============================================================================

check-port:
	signoff run signoff/egs_port$(GRADE_SUFFIX).toml --only lock,design,bench \
	  --out $(BUILD)/signoff-port$(GRADE_SUFFIX)-check

check-top:
	signoff run signoff/egs_top$(GRADE_SUFFIX).toml --only lock,design,bench \
	  --out $(BUILD)/signoff-top$(GRADE_SUFFIX)-check

check-port-1000 check-top-1000:
	$(MAKE) $(@:-1000=) GRADE=1000

SIGNOFF_JOBS ?= 4

mutants-port:
	signoff run signoff/egs_port.toml --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-port-mutants

mutants-top:
	signoff run signoff/egs_top.toml --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-top-mutants

# The partition is judged on its placed layout, the top on its netlist
early-port: $(PORT_EARLY_FROM)
	signoff run signoff/egs_port$(GRADE_SUFFIX).toml --early $(PORT_EARLY_FROM) \
	  --out $(BUILD)/signoff-port$(GRADE_SUFFIX)-early

early-top: $(TOP_NETLIST)
	signoff run signoff/egs_top$(GRADE_SUFFIX).toml --early $(TOP_NETLIST) \
	  --out $(BUILD)/signoff-top$(GRADE_SUFFIX)-early

early-port-1000 early-top-1000:
	$(MAKE) $(@:-1000=) GRADE=1000

signoff-early: early-port early-top early-port-1000 early-top-1000

equiv-placed-port: $(PORT_PLACED_NETLIST)
	@test -n "$(PORT_PLACED_NETLIST)" || { echo "$@: the flow names no placed netlist" >&2; exit 1; }
	$(MAKE) equiv-port EQUIV_NETLIST=$(PORT_PLACED_NETLIST)

ci:
	bash .ci/steps

# ============================================================================
# SLVT share
# ============================================================================

# Both grades share one layout, so the share takes nothing of GRADE and
# writes no file of its own
SLVT_INPUTS ?= $(call flow_results,egs_port)/6_final.v $(call flow_results,egs_top)/6_final.v

check-slvt: $(call flow_stamps,egs_port)/final.done $(call flow_stamps,egs_top)/final.done
	tclsh checks/slvt_share.tcl $(SLVT_INPUTS)

check-slvt-cases:
	@mkdir -p $(BUILD)/checks/cases
	! tclsh checks/slvt_share.tcl tests/cases/slvt_over.v > $(BUILD)/checks/cases/slvt_over.log
	$(call expect_lines,tests/cases/slvt_over.expected,$(BUILD)/checks/cases/slvt_over.log)
	@cat $(BUILD)/checks/cases/slvt_over.log


# ============================================================================
# Full sign-off
# ============================================================================

# Both levels of the release from a clean tree to GDS, the command on each
# level at both grades, the project's own checks of both grades, which read
# the sign-off runs' exports, and the hand-off views
signoff: signoff-port signoff-top signoff-port-1000 signoff-top-1000
	$(MAKE) own-checks GRADE=892
	$(MAKE) own-checks GRADE=1000
	$(MAKE) views

OWN_CHECKS := check-floorplan check-floorplan-top check-floorplan-routed check-cases check-cases-top \
              check-flat check-clock-levels check-flat-cases \
              check-scan-port-final check-scan-top-final check-scan-cases-final \
              check-reset-final check-reset-cases-final bist-final bist-final-cases \
              ir-port ir-port-cases ir-top ir-top-cases check-slvt

# Each check runs whatever the others give, and one listed in
# signoff/pending counts as open
own-checks:
	GRADE=$(GRADE) bash checks/own_checks.sh $(OWN_CHECKS)

# SIGNOFF_FLAGS=--release applies the release bars, --record renews
# runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

signoff-port: final-port
	signoff run signoff/egs_port.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/egs_port

signoff-top: signoff-port final-top sources-top
	signoff run signoff/egs_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/egs_top

signoff-port-1000: final-port
	signoff run signoff/egs_port_1000.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/egs_port_1000

signoff-top-1000: signoff-port-1000 final-top sources-top
	signoff run signoff/egs_top_1000.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/egs_top_1000

# ============================================================================
# Help
# ============================================================================

help:
	@echo "rtl-lint       lint the RTL of both levels"
	@echo "bench          build the testbench and run each of its runs"
	@echo "probe-rates    rates of other bank orders and of four drained backlogs, for the documents"
	@echo "synth-port     synthesise the port partition"
	@echo "synth-top      synthesise the top with the partition as a black box"
	@echo "equiv-port     prove the partition's netlist equal to its RTL"
	@echo "signoff-early  constraints of both levels before routing"
	@echo "ci             the steps that CI runs"
	@echo "signoff        both levels to GDS, their sign-off and the own checks"
	@echo "own-checks     flat timing, clocks, scan, reset, drop and SLVT on the routed levels"
	@echo "GRADE=1000     the 1.0 GHz grade for the bench, checks and own checks (892 by default)"

.PHONY: help rtl-lint bench probe-rates check-port check-top mutants-port mutants-top early-port early-top \
        signoff-early equiv-placed-port ci signoff own-checks signoff-port signoff-top \
        signoff-port-1000 signoff-top-1000 check-port-1000 check-top-1000 early-port-1000 early-top-1000 \
        check-slvt check-slvt-cases
