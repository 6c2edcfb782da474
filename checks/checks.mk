# ============================================================================
# checks.mk   Flat timing and clock levels across the hierarchy
# ============================================================================

# Sign-off times the top through the partition's Liberty view. These checks
# link both levels' final netlists flat, with each level's extraction from
# its sign-off run, one session for each corner.

ifndef PNR_EXE
include tools/flow.mk
endif

# ----------------------------------------------------------------------------
# Speed grade of the inputs
# ----------------------------------------------------------------------------

# The sign-off run of level $(1) at grade $(2), as named in its report.json.
# An ECO's runs carry the ECO's name after the level's.
signoff_run = $(1)$(call grade_suffix,$(2))$(if $(ECO),_$(ECO))

# Each grade's checks take this grade's inputs, and each case gives them to
# the checks of the other grade, which must refuse them
OTHER_GRADE = $(filter-out $(GRADE),$(GRADES))

# ----------------------------------------------------------------------------
# Flat sessions
# ----------------------------------------------------------------------------

FLAT_TOP_DIR    ?= $(BUILD)/signoff/egs_top$(GRADE_SUFFIX)
FLAT_PORT_DIR   ?= $(BUILD)/signoff/egs_port$(GRADE_SUFFIX)
FLAT_TOP_RUN    ?= $(call signoff_run,egs_top,$(GRADE))
FLAT_PORT_RUN   ?= $(call signoff_run,egs_port,$(GRADE))
FLAT_DIR        := $(BUILD)/checks/flat$(GRADE_SUFFIX)
FLAT_CORNERS    ?= slow fast
FLAT_SDC         = constraints/egs_top$(GRADE_SUFFIX)_$(1).sdc
FLAT_MODES      ?= func=$(call FLAT_SDC,func) bist=$(call FLAT_SDC,bist) shift=$(call FLAT_SDC,shift)
FLAT_CLOCK_MODE ?= func=$(call FLAT_SDC,func)
FLAT_INSTANCES  ?= u_port0 u_port1 u_port2 u_port3
FLAT_CLOCKS     ?= clk hclk
FLAT_LIB_DIR    ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The environment of one session: $(1) corner, $(2) modes as NAME=SDC,
# $(3) output folder, $(4) partition exports, $(5) damage script or nothing,
# $(6) core clock period in ns, the grade's if not given
flat_env = FLAT_ROOT=$(CURDIR) FLAT_CORNER=$(1) FLAT_MODES="$(2)" FLAT_OUT=$(abspath $(3)) \
           FLAT_TOP=$(abspath $(FLAT_TOP_DIR)) FLAT_PORT=$(abspath $(4)) \
           FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_PORT_RUN=$(FLAT_PORT_RUN) \
           FLAT_PERIOD_NS=$(or $(6),$(GRADE_PERIOD)) \
           FLAT_TOP_MODULE=egs_top FLAT_PORT_MODULE=egs_port FLAT_INSTANCES="$(FLAT_INSTANCES)" \
           FLAT_CLOCKS="$(FLAT_CLOCKS)" FLAT_LIB_DIR=$(FLAT_LIB_DIR) FLAT_DAMAGE=$(5) \
           FLAT_HARMLESS="$(PNR_FLAT_WARNINGS)"

# One session of a check script for each corner, each printed and kept in
# its log, then the summary lines of all and one closing line. The target
# fails if any session does, or if the command $(6), given the logs, fails.
# $(1) script, $(2) log stem, $(3) modes, $(4) summary pattern, $(5) closing
# words, $(6) reader of the logs or nothing
define flat_sessions
	@mkdir -p $(FLAT_DIR)
	@status=0; logs=; \
	for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_DIR)/$(2)_$$corner.log; start=$$SECONDS; \
	  $(call flat_env,$$corner,$(3),$(FLAT_DIR),$(FLAT_PORT_DIR),) \
	    $(PNR_BATCH) $(1) > $$log 2>&1 || status=1; \
	  grep -v '$(PNR_LOG_NOISE)' $$log || true; \
	  echo "  ($$corner: $$((SECONDS - start)) s, log $$log)"; \
	  logs="$$logs $$log"; \
	done; \
	echo "==== summary"; \
	grep -h '$(4)\|^FAIL' $$logs || true; \
	$(if $(6),$(6) $$logs || status=1;) \
	if [ $$status -eq 0 ]; then echo "$(5) PASS"; else echo "$(5) FAIL"; fi; \
	exit $$status
endef

check-flat:
	$(call flat_sessions,checks/flat_timing.tcl,flat,$(FLAT_MODES),^FLAT [a-z]* [a-z]* setup_ps,FLAT TIMING)

# The levels lines are read back from the logs, so that a line that does
# not read, or an instance without one, fails the target
CLOCK_LEVELS_LINES = awk -v corners="$(FLAT_CORNERS)" -v instances="$(FLAT_INSTANCES)" \
                     -f checks/clock_levels.awk

check-clock-levels:
	$(call flat_sessions,checks/clock_levels.tcl,clock_levels,$(FLAT_CLOCK_MODE),^CLOCK .* bar_ps,CLOCK LEVELS,$(CLOCK_LEVELS_LINES))

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# Each case runs one check at the slow corner on damaged inputs. It passes
# only if the check fails and prints every line of its .expected file.
# $(1) case, $(2) script, $(3) mode, $(4) partition exports, $(5) damage,
# $(6) core clock period in ns, the grade's if not given
FLAT_CASES := $(FLAT_DIR)/cases

define flat_case
	@mkdir -p $(FLAT_CASES)/$(1)
	@if $(call flat_env,slow,$(3),$(FLAT_CASES)/$(1),$(4),$(5),$(6)) \
	    $(PNR_BATCH) $(2) > $(FLAT_CASES)/$(1).log 2>&1; then \
	  echo "FAIL  $(2) passed its case $(1)"; exit 1; \
	fi
	$(call expect_lines,tests/cases/$(1).expected,$(FLAT_CASES)/$(1).log)
	@grep '^FAIL\|^FLAT \|^CLOCK ' $(FLAT_CASES)/$(1).log | head -n 20
	@echo "PASS  $(2) fails on its case $(1)"
endef

# The check of the other grade, given this grade's runs and SDCs, must
# refuse every one of them and time nothing. $(1) case, $(2) target,
# $(3) title
define flat_grade_case
	@mkdir -p $(FLAT_CASES)
	@if $(MAKE) --no-print-directory $(2) GRADE=$(OTHER_GRADE) FLAT_CORNERS=slow \
	    FLAT_DIR=$(FLAT_CASES)/$(1)_inputs_$(GRADE) FLAT_TOP_DIR=$(FLAT_TOP_DIR) \
	    FLAT_PORT_DIR=$(FLAT_PORT_DIR) FLAT_MODES="$(FLAT_MODES)" FLAT_CLOCK_MODE="$(FLAT_CLOCK_MODE)" \
	    > $(FLAT_CASES)/$(1)_inputs_$(GRADE).log 2>&1; then \
	  echo "FAIL  $(2) at GRADE=$(OTHER_GRADE) passed the inputs of GRADE=$(GRADE)"; exit 1; \
	fi
	$(call expect_lines,tests/cases/$(1)_inputs_$(GRADE).expected,$(FLAT_CASES)/$(1)_inputs_$(GRADE).log)
	@if grep -q '^FLAT [a-z]* [a-z]* setup_ps\|^CLOCK .* bar_ps' $(FLAT_CASES)/$(1)_inputs_$(GRADE).log; then \
	  echo "FAIL  $(2) at GRADE=$(OTHER_GRADE) went on to judge the inputs of GRADE=$(GRADE)"; exit 1; \
	fi
	@sed -n '/^==== summary/,$$p' $(FLAT_CASES)/$(1)_inputs_$(GRADE).log | grep '^FAIL\|^$(3)'
	@echo "PASS  $(2) at GRADE=$(OTHER_GRADE) refuses the inputs of GRADE=$(GRADE)"
endef

# The missing parasitics case reads the partition's run through a folder
# that holds its report and netlist alone. The tight case starts from the
# grade's functional SDC and runs clk at 900 ps.
check-flat-cases: export FLAT_TIGHT_FROM = $(call FLAT_SDC,func)
check-flat-cases:
	@mkdir -p $(FLAT_CASES)/port_without_spef/layout
	@ln -sf $(abspath $(FLAT_PORT_DIR))/report.json $(FLAT_CASES)/port_without_spef/report.json
	@ln -sf $(abspath $(FLAT_PORT_DIR))/layout/final.v $(FLAT_CASES)/port_without_spef/layout/final.v
	$(call flat_case,flat_tight,checks/flat_timing.tcl,tight=tests/cases/flat_tight.sdc,$(FLAT_PORT_DIR),,0.9)
	$(call flat_case,flat_no_spef,checks/flat_timing.tcl,$(FLAT_CLOCK_MODE),$(FLAT_CASES)/port_without_spef,)
	$(call flat_case,clock_offset,checks/clock_levels.tcl,$(FLAT_CLOCK_MODE),$(FLAT_PORT_DIR),$(abspath tests/cases/clock_offset.tcl))
	$(call flat_case,clock_port_early,checks/clock_levels.tcl,$(FLAT_CLOCK_MODE),$(FLAT_PORT_DIR),$(abspath tests/cases/clock_port_early.tcl))
	$(call flat_grade_case,flat,check-flat,FLAT TIMING)
	$(call flat_grade_case,clock,check-clock-levels,CLOCK LEVELS)

.PHONY: check-flat check-clock-levels check-flat-cases

# ============================================================================
# Cells by unit
# ============================================================================

# The netlists are read as they stand and are no prerequisite, so a table
# never starts a synthesis. Any other netlist of a level can be given, such
# as the routed one: make cells-top CELLS_TOP_NETLIST=.../6_final.v
CELLS_DIR          := $(BUILD)/checks/units
CELLS_LIB_DIR      ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELLS_LIBERTY      ?= $(sort $(wildcard $(CELLS_LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) \
                      $(CELLS_LIB_DIR)/fakeram_256x64.lib $(CELLS_LIB_DIR)/fakeram7_256x32.lib
CELLS_TOP_NETLIST  ?= $(TOP_NETLIST)
CELLS_PORT_NETLIST ?= $(PORT_NETLIST)
CELLS              := python3 checks/cells/cells.py

# $(1) level, $(2) netlist
define cells_table
	@mkdir -p $(CELLS_DIR)
	$(CELLS) $(2) --units checks/cells/$(1).units --liberty $(CELLS_LIBERTY) \
	  --list $(CELLS_DIR)/$(1).list | tee $(CELLS_DIR)/$(1).txt
endef

cells-top:
	$(call cells_table,egs_top,$(CELLS_TOP_NETLIST))

cells-port:
	$(call cells_table,egs_port,$(CELLS_PORT_NETLIST))

# Each case passes only if the table fails and prints every line of its
# .expected file. $(1) case, $(2) netlist
define cells_case
	@mkdir -p $(CELLS_DIR)/cases
	@if $(CELLS) $(2) --units checks/cells/egs_top.units --liberty $(CELLS_LIBERTY) \
	    > $(CELLS_DIR)/cases/$(1).log 2>&1; then \
	  echo "FAIL  cells passed its case $(1)"; exit 1; \
	fi
	$(call expect_lines,tests/cases/$(1).expected,$(CELLS_DIR)/cases/$(1).log)
	@cat $(CELLS_DIR)/cases/$(1).log
	@echo "PASS  cells fails on its case $(1)"
endef

cells-cases:
	$(call cells_case,cells_unassigned,tests/cases/cells_unassigned.v)
	$(call cells_case,cells_empty,tests/cases/cells_empty.v)
	$(call cells_case,cells_missing,$(CELLS_DIR)/cases/absent.v)

.PHONY: cells-top cells-port cells-cases
