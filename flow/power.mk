# ============================================================================
# flow/power.mk   Drop runs, drop maps and straps of both levels
# ============================================================================

flow_reports = build/$(1)/reports/asap7/$(1)/$(FLOW_VARIANT)

# ----------------------------------------------------------------------------
# Partition drop
# ----------------------------------------------------------------------------

# Static drop of the routed partition fed at its M6 pins, with the cells'
# power of the grade's sign-off workload and the grade's figure a bank
# (ir_wide_mw in flow/flow.mk). The limit is the partition's 0.5% share at
# the workload's power, times the scale. Each scale and grade writes its
# own report folder and log.
# $(1) scale, $(2) limit in %, $(3) folder, $(4) grade of the run's
# settings (GRADE if not given), $(5) bank figure in mW or "liberty", the
# grade's if not given
PORT_IR = $(call flow_make,egs_port) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/port_ir.tcl \
  IR_STAGE=6_final CORNERS=slow IR_VOLTS=0.70 IR_SCALE=$(1) IR_LIMIT_PCT=$(2) \
  IR_SRAM_WIDE_MW=$(or $(5),$(call ir_wide_mw,$(or $(4),$(GRADE)))) \
  IR_PORT_POWER=$(abspath $(IR_PORT_POWER)) IR_PORT_RUN=$(call signoff_run,egs_port,$(or $(4),$(GRADE))) \
  REPORTS_DIR=$(FLOW_ROOT)/$(call flow_reports,egs_port)/$(3) RUN_LOG_NAME_STEM=ir_$(3)

ir-port: $(call flow_stamps,egs_port)/final.done
	$(call PORT_IR,1.00,0.5,workload$(GRADE_SUFFIX))
	$(call PORT_IR,1.25,0.625,margin$(GRADE_SUFFIX))

# The same analysis with the banks' Liberty power, which sign-off's own ir
# check takes, so the two can be compared
ir-port-liberty: $(call flow_stamps,egs_port)/final.done
	$(call PORT_IR,1.00,0.5,liberty$(GRADE_SUFFIX),,liberty)

# The check must fail at five times the power, and the check of the other
# grade must refuse this grade's power table
IR_PORT_CASE = build/egs_port/case_ir$(GRADE_SUFFIX)

ir-port-cases: $(call flow_stamps,egs_port)/final.done
	@if $(call PORT_IR,5.0,0.625,case$(GRADE_SUFFIX)) > $(IR_PORT_CASE).log 2>&1; then \
	  echo "FAIL  partition drop check passed at 5.0 x"; exit 1; \
	fi
	$(call expect_lines,tests/cases/ir_port_overload.expected,$(IR_PORT_CASE).log)
	@echo "PASS  partition drop check fails at 5.0 x"
	@if $(call PORT_IR,1.00,0.5,case_inputs_$(GRADE),$(OTHER_GRADE)) \
	  > build/egs_port/case_ir_inputs_$(GRADE).log 2>&1; then \
	  echo "FAIL  partition drop check at GRADE=$(OTHER_GRADE) passed the power table of GRADE=$(GRADE)"; exit 1; \
	fi
	$(call expect_lines,tests/cases/ir_port_inputs_$(GRADE).expected,build/egs_port/case_ir_inputs_$(GRADE).log)
	@grep '^FAIL' build/egs_port/case_ir_inputs_$(GRADE).log
	@echo "PASS  partition drop check at GRADE=$(OTHER_GRADE) refuses the power table of GRADE=$(GRADE)"

# The top's drop at the workload's power, against its 1.9% share
ir-top-workload: $(call flow_stamps,egs_top)/final.done
	$(call IR_CHECK,1.00) IR_LIMIT_PCT=1.9 \
	  REPORTS_DIR=$(FLOW_ROOT)/$(call flow_reports,egs_top)/workload$(GRADE_SUFFIX) \
	  RUN_LOG_NAME_STEM=ir_workload$(GRADE_SUFFIX)

# The top with the banks at their mean Liberty power on the grade's
# sign-off workload, taken from the top's power table, because the analysis
# takes one figure for each macro. Its total then equals sign-off's, so the
# two can be compared node by node.
ir_bank_mean = awk -F '\t' '$$2 == "$(1)" { total += $$6; count++ } \
  END { if (count == 0) exit 1; printf "%.3f", 1e3 * total / count }' $(IR_TOP_POWER) || \
  { echo "FAIL  no $(1) in $(IR_TOP_POWER)" >&2; exit 1; }

ir-top-liberty: $(call flow_stamps,egs_top)/final.done
	wide=$$($(call ir_bank_mean,fakeram_256x64)) && narrow=$$($(call ir_bank_mean,fakeram7_256x32)) && \
	echo "banks at $$wide and $$narrow mW, their mean in $(IR_TOP_POWER)" && \
	$(call flow_make,egs_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/top_ir.tcl \
	  IR_STAGE=6_final CORNERS=slow IR_VOLTS=0.70 IR_SCALE=1.00 IR_LIMIT_PCT=1.9 \
	  IR_SRAM_WIDE_MW=$$wide IR_SRAM_NARROW_MW=$$narrow \
	  IR_TOP_POWER=$(abspath $(IR_TOP_POWER)) IR_PORT_POWER=$(abspath $(IR_PORT_POWER)) \
	  IR_TOP_RUN=$(call signoff_run,egs_top,$(GRADE)) IR_PORT_RUN=$(call signoff_run,egs_port,$(GRADE)) \
	  IR_SOURCES=$(FLOW_ROOT)/signoff/egs_top_sources.toml \
	  REPORTS_DIR=$(FLOW_ROOT)/$(call flow_reports,egs_top)/liberty$(GRADE_SUFFIX) \
	  RUN_LOG_NAME_STEM=ir_liberty$(GRADE_SUFFIX)

.PHONY: ir-port ir-port-liberty ir-port-cases ir-top-workload ir-top-liberty

# ----------------------------------------------------------------------------
# Drop maps
# ----------------------------------------------------------------------------

# Drawn from the voltage files of the project's drop runs at 1.25 times
# (make ir-port ir-top) of the grade, which must have run on the same
# layouts. A sign-off run's ir folder can be given instead, with its own
# title.
DROP_PORT_IR    ?= $(call flow_reports,egs_port)/margin$(GRADE_SUFFIX)/ir
DROP_TOP_IR     ?= $(IR_TOP_REPORTS)/ir
DROP_PORT_TITLE ?= egs_port static drop at 1.25 x, banks at $(call ir_wide_mw,$(GRADE)) mW, fed at the M6 pins
DROP_TOP_TITLE  ?= egs_top static drop at 1.25 x, banks at $(call ir_wide_mw,$(GRADE)) and $(call ir_narrow_mw,$(GRADE)) mW
KIT_LEF         := $(FLOW_HOME)/platforms/asap7/lef

drop-maps:
	python3 flow/scripts/drop_map.py --def $(call flow_results,egs_port)/6_final.def \
	  --vdd $(DROP_PORT_IR)/VDD.voltage.csv --vss $(DROP_PORT_IR)/VSS.voltage.csv --volts 0.70 \
	  --lef $(KIT_LEF)/fakeram_256x64.lef \
	  --title "$(DROP_PORT_TITLE)" \
	  --out runs/egs_port-drop$(GRADE_SUFFIX).png
	python3 flow/scripts/drop_map.py --def $(call flow_results,egs_top)/6_final.def \
	  --vdd $(DROP_TOP_IR)/VDD.voltage.csv --vss $(DROP_TOP_IR)/VSS.voltage.csv --volts 0.70 \
	  --lef $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_256x32.lef \
	    $(call flow_results,egs_port)/egs_port.lef \
	  --feeds signoff/egs_top_sources.toml \
	  --title "$(DROP_TOP_TITLE)" \
	  --out runs/egs_top-drop$(GRADE_SUFFIX).png

# Straps and vias of both routed levels by net and layer, and the grid's
# hook-up of each SRAM and partition
straps:
	python3 flow/scripts/grid_straps.py $(call flow_results,egs_port)/6_final.def \
	  $(call flow_results,egs_top)/6_final.def \
	  --lef $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_256x32.lef \
	    $(call flow_results,egs_port)/egs_port.lef

.PHONY: drop-maps straps
