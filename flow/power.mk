# ============================================================================
# flow/power.mk   Drop runs, drop maps and straps of both levels
# ============================================================================

flow_reports = build/$(1)/reports/asap7/$(1)/$(FLOW_VARIANT)

# ----------------------------------------------------------------------------
# Partition drop
# ----------------------------------------------------------------------------

# Static drop of the routed partition fed at its M6 pins, with the cells'
# power of its sign-off workload and 2.0 mW a bank. The limit is the
# partition's 0.5% share at the workload's power, times the scale. Each
# scale writes its own report folder.
PORT_IR = $(call flow_make,egs_port) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/port_ir.tcl \
  IR_STAGE=6_final CORNERS=slow IR_VOLTS=0.70 IR_SCALE=$(1) IR_LIMIT_PCT=$(2) \
  IR_SRAM_WIDE_MW=$(3) IR_PORT_POWER=$(abspath $(IR_PORT_POWER)) \
  REPORTS_DIR=$(FLOW_ROOT)/$(call flow_reports,egs_port)/$(4) RUN_LOG_NAME_STEM=ir_$(4)

ir-port: $(call flow_stamps,egs_port)/final.done
	$(call PORT_IR,1.00,0.5,2.0,workload)
	$(call PORT_IR,1.25,0.625,2.0,margin)

# The same analysis with the banks' Liberty power, which sign-off's own ir
# check takes, so the two can be compared
ir-port-liberty: $(call flow_stamps,egs_port)/final.done
	$(call PORT_IR,1.00,0.5,liberty,liberty)

# The check must fail at five times the power
ir-port-cases: $(call flow_stamps,egs_port)/final.done
	@if $(call PORT_IR,5.0,0.625,2.0,case) > build/egs_port/case_ir.log 2>&1; then \
	  echo "FAIL  partition drop check passed at 5.0 x"; exit 1; \
	fi
	$(call expect_lines,tests/cases/ir_port_overload.expected,build/egs_port/case_ir.log)
	@echo "PASS  partition drop check fails at 5.0 x"

# The top's drop at the workload's power, against its 1.9% share
ir-top-workload: $(call flow_stamps,egs_top)/final.done
	$(call IR_CHECK,1.00) IR_LIMIT_PCT=1.9 \
	  REPORTS_DIR=$(FLOW_ROOT)/$(call flow_reports,egs_top)/workload RUN_LOG_NAME_STEM=ir_workload

# The top with the banks at their mean Liberty power on the sign-off
# workload, because the analysis takes one figure for each macro. Its total
# then equals sign-off's, so the two can be compared node by node.
IR_LIBERTY_WIDE_MW   ?= 2.556
IR_LIBERTY_NARROW_MW ?= 2.532

ir-top-liberty: $(call flow_stamps,egs_top)/final.done
	$(call flow_make,egs_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/top_ir.tcl \
	  IR_STAGE=6_final CORNERS=slow IR_VOLTS=0.70 IR_SCALE=1.00 IR_LIMIT_PCT=1.9 \
	  IR_SRAM_WIDE_MW=$(IR_LIBERTY_WIDE_MW) IR_SRAM_NARROW_MW=$(IR_LIBERTY_NARROW_MW) \
	  IR_TOP_POWER=$(abspath $(IR_TOP_POWER)) IR_PORT_POWER=$(abspath $(IR_PORT_POWER)) \
	  IR_SOURCES=$(FLOW_ROOT)/signoff/egs_top_sources.toml \
	  REPORTS_DIR=$(FLOW_ROOT)/$(call flow_reports,egs_top)/liberty RUN_LOG_NAME_STEM=ir_liberty

.PHONY: ir-port ir-port-liberty ir-port-cases ir-top-workload ir-top-liberty

# ----------------------------------------------------------------------------
# Drop maps
# ----------------------------------------------------------------------------

# Drawn from the voltage files of the project's drop runs at 1.25 times
# (make ir-port ir-top), which must have run on the same layouts. A
# sign-off run's ir folder can be given instead, with its own title.
DROP_PORT_IR    ?= $(call flow_reports,egs_port)/margin/ir
DROP_TOP_IR     ?= $(call flow_reports,egs_top)/ir
DROP_PORT_TITLE ?= egs_port static drop at 1.25 x, banks at 2.0 mW, fed at the M6 pins
DROP_TOP_TITLE  ?= egs_top static drop at 1.25 x, banks at 2.0 and 1.2 mW
KIT_LEF         := $(FLOW_HOME)/platforms/asap7/lef

drop-maps:
	python3 flow/scripts/drop_map.py --def $(call flow_results,egs_port)/6_final.def \
	  --vdd $(DROP_PORT_IR)/VDD.voltage.csv --vss $(DROP_PORT_IR)/VSS.voltage.csv --volts 0.70 \
	  --lef $(KIT_LEF)/fakeram_256x64.lef \
	  --title "$(DROP_PORT_TITLE)" \
	  --out runs/egs_port-drop.png
	python3 flow/scripts/drop_map.py --def $(call flow_results,egs_top)/6_final.def \
	  --vdd $(DROP_TOP_IR)/VDD.voltage.csv --vss $(DROP_TOP_IR)/VSS.voltage.csv --volts 0.70 \
	  --lef $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_256x32.lef \
	    $(call flow_results,egs_port)/egs_port.lef \
	  --feeds signoff/egs_top_sources.toml \
	  --title "$(DROP_TOP_TITLE)" \
	  --out runs/egs_top-drop.png

# Straps and vias of both routed levels by net and layer, and the grid's
# hook-up of each SRAM and partition
straps:
	python3 flow/scripts/grid_straps.py $(call flow_results,egs_port)/6_final.def \
	  $(call flow_results,egs_top)/6_final.def \
	  --lef $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_256x32.lef \
	    $(call flow_results,egs_port)/egs_port.lef

.PHONY: drop-maps straps
