# ============================================================================
# flow/flow.mk   Layout flow targets of the partition and the top
# ============================================================================

ifndef PNR_EXE
include tools/flow.mk
endif

FLOW_ROOT     := $(CURDIR)
FLOW_CORES    ?= 8

# Setup slack that the closing threshold swaps aim for on the routed levels,
# in ps. On the routed top of run 024 the closing stage read the worst
# path 3.9 ps below the flow's final report, so the aim keeps a margin.
ECO_SETUP_MARGIN ?= 10
# Both levels are laid out against the 1.0 GHz constraints, and signed off
# at both speed grades
PORT_SDC      ?= constraints/egs_port_1000_func.sdc
TOP_SDC       ?= constraints/egs_top_1000_func.sdc

# The platform's config.mk sets these after the design's, so they are given
# on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_TRACKS    = $(FLOW_ROOT)/flow/scripts/tracks.tcl

# ----------------------------------------------------------------------------
# Stock flow of one level
# ----------------------------------------------------------------------------

# An ECO's checks run on its own flow variant, given as FLOW_VARIANT on the
# command line, which the flow's own make calls take over as well
FLOW_VARIANT  ?= base
flow_results   = build/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)
flow_stamps    = build/$(1)/stamps

flow_make      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
                   WORK_HOME=$(FLOW_ROOT)/build/$(1) \
                   FLOW_ROOT=$(FLOW_ROOT) \
                   FLOW_SDC=$(abspath $($(1)_SDC)) \
                   NUM_CORES=$(FLOW_CORES) \
                   DONT_USE_CELLS="$(FLOW_DONT_USE)" \
                   MAKE_TRACKS=$(FLOW_TRACKS) \
                   $(ORFS_TOOL_ARGS)

# A stage key is the hash of its inputs' content. It is rewritten only when
# that changes, so make redoes a stage on new content and never on a date.
define stage_key
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).files
	@sha256sum < $(1).files > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: flow-force
flow-force:

# ----------------------------------------------------------------------------
# Level inputs
# ----------------------------------------------------------------------------

egs_port_NETLIST   = $(PORT_NETLIST)
egs_port_SDC       = $(PORT_SDC)
egs_port_SCRIPTS   = flow/scripts/util.tcl flow/scripts/scan_swap.tcl flow/scripts/tracks.tcl \
                     flow/scripts/port_floorplan.tcl flow/scripts/port_macros.tcl \
                     flow/scripts/port_pdn.tcl
egs_port_PLACING   = flow/scripts/port_pins.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_enable_split.tcl
egs_port_CLOCKING  = flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl
egs_port_FINISHING = flow/scripts/eco_closure.tcl flow/scripts/final_corners.tcl flow/scripts/gds_clear_dates.py
egs_port_BLOCKS    =

egs_top_NETLIST    = $(TOP_NETLIST)
egs_top_SDC        = $(TOP_SDC)
egs_top_SCRIPTS    = flow/scripts/util.tcl flow/scripts/scan_swap.tcl flow/scripts/tracks.tcl \
                     flow/scripts/top_floorplan.tcl flow/scripts/top_macros.tcl \
                     flow/scripts/top_pdn.tcl
egs_top_PLACING    = flow/scripts/top_pins.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_enable_split.tcl
egs_top_CLOCKING   = flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl
egs_top_FINISHING  = flow/scripts/eco_closure.tcl flow/scripts/final_corners.tcl flow/scripts/upper_layers.tcl \
                     flow/scripts/gds_clear_dates.py
egs_top_BLOCKS     = $(call flow_stamps,egs_port)/abstract.key

# Layout pictures, drawn by OpenROAD from the DEF because the router's
# database is not readable there, and cut to 16 colours to stay small
PICTURE_EXE   ?= openroad
PICTURE_WIDTH ?= 500

define picture
	QT_QPA_PLATFORM=offscreen $(call flow_make,$(1)) OPENROAD_EXE=$(PICTURE_EXE) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_$(2) \
	  VIEW_STAGE=$(2) PICTURE_FILE=$(FLOW_ROOT)/$@ PICTURE_WIDTH=$(PICTURE_WIDTH)
	convert $@ -colors 16 $@
endef

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

define level_rules

# The thread count is left out of the stamped command, because it does not
# change what a stage builds and would otherwise redo every stage.
$(call flow_stamps,$(1))/floorplan.key: $($(1)_NETLIST) $($(1)_SDC) $($(1)_BLOCKS) flow-force
	@mkdir -p $(call flow_stamps,$(1))
	@echo '$(subst NUM_CORES=$(FLOW_CORES),,$(call flow_make,$(1)))' > $(call flow_stamps,$(1))/command
	$$(call stage_key,$$@,$($(1)_NETLIST) $($(1)_SDC) $($(1)_BLOCKS) flow/$(1)/config.mk $($(1)_SCRIPTS) $(call flow_stamps,$(1))/command)

$(call flow_stamps,$(1))/place.key: $(call flow_stamps,$(1))/floorplan.key flow-force
	$$(call stage_key,$$@,$$< $($(1)_PLACING))

$(call flow_stamps,$(1))/floorplan.done: $(call flow_stamps,$(1))/floorplan.key | $($(1)_BLOCKS:.key=.done)
	mkdir -p $(call flow_results,$(1))
	cp $($(1)_NETLIST) $(call flow_results,$(1))/1_2_yosys.v
	cp $($(1)_SDC) $(call flow_results,$(1))/1_2_yosys.sdc
	$(call flow_make,$(1)) do-1_synth do-floorplan
	touch $$@

$(call flow_stamps,$(1))/place.done: $(call flow_stamps,$(1))/place.key $(call flow_stamps,$(1))/floorplan.done
	$(call flow_make,$(1)) do-place
	touch $$@

$(call flow_stamps,$(1))/cts.key: $(call flow_stamps,$(1))/place.key flow-force
	$$(call stage_key,$$@,$$< $($(1)_CLOCKING))

$(call flow_stamps,$(1))/cts.done: $(call flow_stamps,$(1))/cts.key $(call flow_stamps,$(1))/place.done
	$(call flow_make,$(1)) do-cts
	touch $$@

$(call flow_stamps,$(1))/route.key: $(call flow_stamps,$(1))/cts.key flow-force
	$$(call stage_key,$$@,$$< $($(1)_FINISHING))

$(call flow_stamps,$(1))/grt.done: $(call flow_stamps,$(1))/route.key $(call flow_stamps,$(1))/cts.done
	$(call flow_make,$(1)) do-5_1_grt
	touch $$@

# The stream writer dates the GDS at every run, so the dates are cleared
# to give one file for one layout. Between fill and the final report, the
# closing stage swaps cells on paths short of ECO_SETUP_MARGIN (in ps) to a
# faster threshold voltage.
$(call flow_stamps,$(1))/final.done: $(call flow_stamps,$(1))/route.key $(call flow_stamps,$(1))/grt.done
	$(call flow_make,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(call flow_make,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_closure.tcl \
	  RUN_LOG_NAME_STEM=6_eco_closure ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	$(call flow_make,$(1)) do-6_report elapsed do-gds
	python3 flow/scripts/gds_clear_dates.py $(call flow_results,$(1))/6_final.gds
	touch $$@

# DEF and netlist of a stage, for sign-off's early run, equivalence and pictures
$(call flow_results,$(1))/%.def: $(call flow_stamps,$(1))/place.done
	$(call flow_make,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$$* VIEW_STAGE=$$*

$(call flow_results,$(1))/%.v: $(call flow_results,$(1))/%.def
	@test -f $$@

runs/$(1)-placed.png: $(call flow_results,$(1))/3_place.def
	$$(call picture,$(1),3_place)

runs/$(1)-routed.png: $(call flow_stamps,$(1))/final.done
	$$(call picture,$(1),6_final)

.PHONY: clean-$(1)
clean-$(1):
	rm -rf build/$(1)

endef

$(eval $(call level_rules,egs_port))
$(eval $(call level_rules,egs_top))

# ----------------------------------------------------------------------------
# Partition abstract for the top
# ----------------------------------------------------------------------------

# The routed partition gives the views by default. PORT_ABSTRACT_SOURCE=3_place
# lets the top start from the placed one, whose clock is still ideal.
PORT_ABSTRACT_SOURCE ?= 6_final
PORT_ABSTRACT_AFTER   = $(if $(filter 3_place,$(PORT_ABSTRACT_SOURCE)),place,final)
PORT_ABSTRACT_CORNERS = slow fast typical

$(call flow_stamps,egs_port)/abstract.key: $(call flow_stamps,egs_port)/route.key flow-force
	@echo $(PORT_ABSTRACT_SOURCE) > $(call flow_stamps,egs_port)/abstract.source
	$(call stage_key,$@,$< $(call flow_stamps,egs_port)/abstract.source flow/scripts/abstract.tcl \
	  flow/scripts/gds_prefix.py)

# One corner a session, so that each view has its own corner's delays. The
# routed partition's GDS is copied for the top's merge with its via cells
# renamed, and without dates.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(call flow_stamps,egs_port)/abstract.done: $(call flow_stamps,egs_port)/abstract.key \
                                            $(call flow_stamps,egs_port)/$(PORT_ABSTRACT_AFTER).done
	$(foreach corner,$(PORT_ABSTRACT_CORNERS),\
	  $(call flow_make,egs_port) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_SOURCE=$(PORT_ABSTRACT_SOURCE) CORNERS=$(corner) &&) true
	$(if $(filter final,$(PORT_ABSTRACT_AFTER)),$(KLAYOUT_PYTHON) flow/scripts/gds_prefix.py \
	  $(call flow_results,egs_port)/6_final.gds $(call flow_results,egs_port)/egs_port_cells.gds egs_port)
	touch $@

# ----------------------------------------------------------------------------
# Results that other targets read
# ----------------------------------------------------------------------------

PORT_SLOW_LIB       := $(call flow_results,egs_port)/egs_port_slow.lib
PORT_PLACED_DEF     := $(call flow_results,egs_port)/3_place.def
PORT_PLACED_NETLIST := $(call flow_results,egs_port)/3_place.v

$(PORT_SLOW_LIB): $(call flow_stamps,egs_port)/abstract.done

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan-port place-port floorplan-top place-top abstract-port
.PHONY: cts-port grt-port final-port cts-top grt-top final-top paths-port paths-top pictures
.PHONY: unit-pictures
.PHONY: check-floorplan check-floorplan-top check-floorplan-routed check-floorplan-stage check-cases check-cases-top ir-top ir-top-cases sources-top clocks-top

floorplan-port: $(call flow_stamps,egs_port)/floorplan.done

place-port: $(call flow_stamps,egs_port)/place.done
	$(call flow_make,egs_port) run RUN_SCRIPT=$(FLOW_ROOT)/checks/placement.tcl \
	  RUN_LOG_NAME_STEM=check_placement

abstract-port: $(call flow_stamps,egs_port)/abstract.done

floorplan-top: $(call flow_stamps,egs_top)/floorplan.done

place-top: $(call flow_stamps,egs_top)/place.done
	$(call flow_make,egs_top) run RUN_SCRIPT=$(FLOW_ROOT)/checks/placement.tcl \
	  RUN_LOG_NAME_STEM=check_placement

cts-port: $(call flow_stamps,egs_port)/cts.done

grt-port: $(call flow_stamps,egs_port)/grt.done

final-port: $(call flow_stamps,egs_port)/final.done

cts-top: $(call flow_stamps,egs_top)/cts.done

grt-top: $(call flow_stamps,egs_top)/grt.done

final-top: $(call flow_stamps,egs_top)/final.done

# Setup paths of a saved stage (placement by default) below a slack in ps
# (0 by default), grouped by unit, at the slow corner
PATHS_STAGE ?= 3_place
PATHS_SLACK ?= 0

paths-port: $(call flow_stamps,egs_port)/place.done
	$(call flow_make,egs_port) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/paths_by_unit.tcl \
	  RUN_LOG_NAME_STEM=paths_$(PATHS_STAGE) PATHS_STAGE=$(PATHS_STAGE) PATHS_SLACK=$(PATHS_SLACK) CORNERS=slow

paths-top: $(call flow_stamps,egs_top)/place.done
	$(call flow_make,egs_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/paths_by_unit.tcl \
	  RUN_LOG_NAME_STEM=paths_$(PATHS_STAGE) PATHS_STAGE=$(PATHS_STAGE) PATHS_SLACK=$(PATHS_SLACK) CORNERS=slow

pictures: runs/egs_port-placed.png runs/egs_port-routed.png runs/egs_top-placed.png runs/egs_top-routed.png

# Routed pictures coloured by unit. Gates carry no unit in their names, so
# the cells table of the routed netlist gives each cell its unit.
unit-pictures: $(call flow_stamps,egs_port)/final.done $(call flow_stamps,egs_top)/final.done
	@mkdir -p $(CELLS_DIR)
	$(foreach level,egs_port egs_top,\
	  $(CELLS) $(call flow_results,$(level))/6_final.v --units checks/cells/$(level).units \
	    --liberty $(CELLS_LIBERTY) --list $(CELLS_DIR)/$(level)-routed.list \
	    > $(CELLS_DIR)/$(level)-routed.txt || { cat $(CELLS_DIR)/$(level)-routed.txt; exit 1; } ;\
	  QT_QPA_PLATFORM=offscreen $(call flow_make,$(level)) OPENROAD_EXE=$(PICTURE_EXE) OR_ARGS=-gui run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/unit_picture.tcl RUN_LOG_NAME_STEM=picture_units \
	    VIEW_STAGE=6_final UNIT_LIST=$(abspath $(CELLS_DIR))/$(level)-routed.list \
	    PICTURE_FILE=$(FLOW_ROOT)/runs/$(level)-units.png PICTURE_WIDTH=$(PICTURE_WIDTH) ;)

# Clock arrival at the top's flops, SRAMs and partition flops behind the
# tree, one corner a session
clocks-top: $(call flow_stamps,egs_top)/cts.done
	$(foreach corner,slow fast,\
	  $(call flow_make,egs_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/clock_balance.tcl \
	    RUN_LOG_NAME_STEM=clock_balance_$(corner) BALANCE_STAGE=4_cts CORNERS=$(corner) &&) true

# Static drop of the routed top at 1.25 times the sign-off workload's power,
# with the specification's bank figures, fed at points under its bump pads.
# The limit is the top's 1.9% share at the workload's power, times 1.25.
# The power tables are those of the grade's sign-off runs, and the bank
# figures are at the grade's clock: 2.0 mW a 256x64 and 1.2 mW a 256x32 at
# 892.9 MHz, 1.12 times those at 1.0 GHz.
IR_TOP_POWER  ?= $(BUILD)/signoff/egs_top$(GRADE_SUFFIX)/power/instances.tsv
IR_PORT_POWER ?= $(BUILD)/signoff/egs_port$(GRADE_SUFFIX)/power/instances.tsv
ir_wide_mw     = $(if $(filter 1000,$(1)),2.24,2.0)
ir_narrow_mw   = $(if $(filter 1000,$(1)),1.344,1.2)

# Each grade writes its own reports and logs. At 892.9 MHz they stay where
# the drop maps and earlier runs have them.
IR_TOP_REPORTS = $(FLOW_ROOT)/$(call flow_reports,egs_top)$(if $(GRADE_SUFFIX),/margin$(GRADE_SUFFIX))

# $(1) scale, $(2) grade of the run's settings, GRADE if not given
IR_CHECK = $(call flow_make,egs_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/top_ir.tcl \
  IR_STAGE=6_final CORNERS=slow IR_VOLTS=0.70 IR_SCALE=$(1) IR_LIMIT_PCT=2.375 \
  IR_SRAM_WIDE_MW=$(call ir_wide_mw,$(or $(2),$(GRADE))) \
  IR_SRAM_NARROW_MW=$(call ir_narrow_mw,$(or $(2),$(GRADE))) \
  IR_TOP_POWER=$(abspath $(IR_TOP_POWER)) IR_PORT_POWER=$(abspath $(IR_PORT_POWER)) \
  IR_TOP_RUN=$(call signoff_run,egs_top,$(or $(2),$(GRADE))) \
  IR_PORT_RUN=$(call signoff_run,egs_port,$(or $(2),$(GRADE))) \
  IR_SOURCES=$(FLOW_ROOT)/signoff/egs_top_sources.toml

# Sign-off feeds the top at these points, five under each bump pad
sources-top: $(call flow_stamps,egs_top)/final.done
	python3 flow/scripts/bump_sources.py $(call flow_results,egs_top)/6_final.def signoff/egs_top_sources.toml

ir-top: $(call flow_stamps,egs_top)/final.done
	$(call IR_CHECK,1.25) RUN_LOG_NAME_STEM=ir$(GRADE_SUFFIX) REPORTS_DIR=$(IR_TOP_REPORTS)

# The check must fail at five times the power. The case writes its own
# report folder, so that the drop maps still read the run at 1.25 times.
# The check of the other grade must refuse this grade's power tables.
IR_TOP_CASE = build/egs_top/case_ir$(GRADE_SUFFIX)

ir-top-cases: $(call flow_stamps,egs_top)/final.done
	@if $(call IR_CHECK,5.0) RUN_LOG_NAME_STEM=case_ir$(GRADE_SUFFIX) \
	  REPORTS_DIR=$(FLOW_ROOT)/$(call flow_reports,egs_top)/case$(GRADE_SUFFIX) > $(IR_TOP_CASE).log 2>&1; then \
	  echo "FAIL  drop check passed at 5.0 x"; exit 1; \
	fi
	$(call expect_lines,tests/cases/ir_overload.expected,$(IR_TOP_CASE).log)
	@echo "PASS  drop check fails at 5.0 x"
	@if $(call IR_CHECK,1.25,$(OTHER_GRADE)) RUN_LOG_NAME_STEM=case_ir_inputs_$(GRADE) \
	  REPORTS_DIR=$(FLOW_ROOT)/$(call flow_reports,egs_top)/case_inputs_$(GRADE) \
	  > build/egs_top/case_ir_inputs_$(GRADE).log 2>&1; then \
	  echo "FAIL  drop check at GRADE=$(OTHER_GRADE) passed the power tables of GRADE=$(GRADE)"; exit 1; \
	fi
	$(call expect_lines,tests/cases/ir_top_inputs_$(GRADE).expected,build/egs_top/case_ir_inputs_$(GRADE).log)
	@grep '^FAIL' build/egs_top/case_ir_inputs_$(GRADE).log
	@echo "PASS  drop check at GRADE=$(OTHER_GRADE) refuses the power tables of GRADE=$(GRADE)"

check-floorplan: $(call flow_stamps,egs_port)/place.done
	$(call flow_make,egs_port) run RUN_SCRIPT=$(FLOW_ROOT)/checks/floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-top: $(call flow_stamps,egs_top)/place.done
	$(call flow_make,egs_top) run RUN_SCRIPT=$(FLOW_ROOT)/checks/floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan

# The same checks on the routed levels. Utilisation is judged at placement
# and its growth reported, so check-floorplan and check-floorplan-top must
# have run on the placed levels first. Both levels run whatever either
# finds.
check-floorplan-routed: $(call flow_stamps,egs_port)/final.done $(call flow_stamps,egs_top)/final.done
	@status=0; \
	for level in egs_port egs_top; do \
	  $(MAKE) --no-print-directory -f Makefile check-floorplan-stage CHECK_LEVEL=$$level || status=1; \
	done; \
	exit $$status

check-floorplan-stage:
	$(call flow_make,$(CHECK_LEVEL)) run RUN_SCRIPT=$(FLOW_ROOT)/checks/floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_routed CHECK_STAGE=6_final

# ----------------------------------------------------------------------------
# Failing cases of the checks
# ----------------------------------------------------------------------------

# Each check must fail on its damaged copy of the placed partition and
# report every failure that the case lists.
define check_case
	@mkdir -p build/egs_port/cases
	@if $(call flow_make,egs_port) run RUN_SCRIPT=$(FLOW_ROOT)/checks/$(1).tcl \
	    RUN_LOG_NAME_STEM=case_$(1) CHECK_DAMAGE=$(FLOW_ROOT)/tests/cases/$(1)_damage.tcl \
	    > build/egs_port/cases/$(1).log 2>&1; then \
	  echo "FAIL  $(1) check passed its damaged case"; exit 1; \
	fi
	@grep -v '^#\|^$$' tests/cases/$(1)_damage.expected | while read -r line; do \
	  if ! grep -qF "$$line" build/egs_port/cases/$(1).log; then \
	    echo "FAIL  $(1) case did not report '$$line'"; exit 1; \
	  fi; \
	done && \
	echo "PASS  $(1) check fails on tests/cases/$(1)_damage.tcl"
endef

check-cases: $(call flow_stamps,egs_port)/place.done
	$(call check_case,placement)
	$(call check_case,floorplan)

# The top's case breaks the rules that only a top has: a partition's
# orientation and a channel that a block splits in part.
check-cases-top: $(call flow_stamps,egs_top)/place.done
	@mkdir -p build/egs_top/cases
	@if $(call flow_make,egs_top) run RUN_SCRIPT=$(FLOW_ROOT)/checks/floorplan.tcl \
	    RUN_LOG_NAME_STEM=case_floorplan CHECK_DAMAGE=$(FLOW_ROOT)/tests/cases/floorplan_top_damage.tcl \
	    > build/egs_top/cases/floorplan.log 2>&1; then \
	  echo "FAIL  floorplan check passed the top's damaged case"; exit 1; \
	fi
	$(call expect_lines,tests/cases/floorplan_top_damage.expected,build/egs_top/cases/floorplan.log)
	@echo "PASS  floorplan check fails on tests/cases/floorplan_top_damage.tcl"
