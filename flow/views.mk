# ============================================================================
# flow/views.mk   Hand-off views of the partition and the top
# ============================================================================

VIEWS_DIR     := $(BUILD)/views
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_KEYS    := $(VIEWS_WORK)/keys
VIEWS_LEVELS  := egs_port egs_top
VIEWS_CORNERS := slow typical fast
VIEWS_GRADES  ?= 892 1000
VIEWS_MODES   := func bist shift $(if $(filter 1000,$(VIEWS_GRADES)),1000_func 1000_bist 1000_shift)
VIEWS_CHECK   := VIEWS_MODES="$(VIEWS_MODES)" tclsh flow/scripts/views_check.tcl

# Sign-off run of each level whose layouts the views are taken from, as
# $(BUILD)/signoff/LEVEL$(VIEWS_RUN); an ECO names its own runs
VIEWS_RUN     ?=

# Threads of each router session, apart from FLOW_CORES
VIEWS_CORES   := 2

# ----------------------------------------------------------------------------
# Corners and libraries
# ----------------------------------------------------------------------------

# Kit corners and the flow's library lists
slow_KIT          := SS
typical_KIT       := TT
fast_KIT          := FF
slow_FLOW_LIBS    := WC_NLDM_LIB_FILES
typical_FLOW_LIBS := TC_NLDM_LIB_FILES
fast_FLOW_LIBS    := BC_NLDM_LIB_FILES

VIEWS_KIT     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_SRAMS   := $(VIEWS_KIT)/fakeram_256x64.lib $(VIEWS_KIT)/fakeram7_256x32.lib
views_kit     = $(wildcard $(VIEWS_KIT)/asap7sc7p5t_*_[RL]VT_$($(1)_KIT)_nldm_*.lib*)

# Both SRAM models hold one typical characterization, which every corner's
# timing reads. Each Liberty view says so in its first line.
VIEWS_ESTIMATE := /* Estimate: timing through the SRAM macros rests on their typical characterization at every corner. */

# ----------------------------------------------------------------------------
# Files of a level
# ----------------------------------------------------------------------------

views_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v \
                $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
                $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

VIEWS_FILES := $(foreach level,$(VIEWS_LEVELS),$(call views_files,$(level)))

# Router session on a routed level
views_make = $(call flow_make,$(1)) NUM_CORES=$(VIEWS_CORES) \
               WORK_HOME=$(abspath $(VIEWS_WORK))/$(1) \
               VIEWS_LAYOUT=$(abspath $(call flow_results,$(1))) \
               VIEWS_WORK=$(abspath $(VIEWS_WORK))

# A copy is written beside its target first, so that a failed one leaves
# no file that make would take as done.
define views_copy
	@mkdir -p $(@D)
	cp $(1) $@.part
	mv $@.part $@
endef

# Liberty copy with its estimate note
define views_mark
	@mkdir -p $(@D)
	sed '1i $(VIEWS_ESTIMATE)' $(1) > $@.part
	mv $@.part $@
endef

# ----------------------------------------------------------------------------
# Signed-off inputs
# ----------------------------------------------------------------------------

# The views are taken only from layouts and constraints whose content the
# level's last sign-off run read, with a PASS. The top's run also read the
# partition's GDS, LEF and Liberty.
egs_port_SIGNED := $(call flow_results,egs_port)/ constraints/
egs_top_SIGNED  := $(call flow_results,egs_top)/ $(call flow_results,egs_port)/ constraints/

# The 1000 grade's constraints are taken only from its own sign-off runs,
# on the same layouts. VIEWS_GRADES=892 leaves them out while that grade is
# open.
egs_port_1000_SIGNED := $(call flow_results,egs_port)/ constraints/
egs_top_1000_SIGNED  := $(call flow_results,egs_top)/ $(call flow_results,egs_port)/ constraints/

# Keys made by pattern rules are named here, or make would remove them as
# intermediate files and redo every view on the next call.
.SECONDARY: $(foreach file,$(VIEWS_FILES),$(VIEWS_KEYS)/$(notdir $(file)).key) \
            $(VIEWS_LEVELS:%=$(VIEWS_KEYS)/%.signoff) $(VIEWS_LEVELS:%=$(VIEWS_KEYS)/%_1000.signoff)

$(VIEWS_KEYS)/%.signoff: flow-force
	@mkdir -p $(@D)
	@tclsh flow/scripts/views_signed.tcl $(BUILD)/signoff/$*$(VIEWS_RUN)/report.json $($*_SIGNED) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Views of either level
# ----------------------------------------------------------------------------

define views_level

# GDS and netlist
$(VIEWS_KEYS)/$(1).gds.key: $(VIEWS_KEYS)/$(1).signoff flow-force
	$$(call stage_key,$$@,$$< $(call flow_results,$(1))/6_final.gds)

$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_KEYS)/$(1).gds.key
	$$(call views_copy,$(call flow_results,$(1))/6_final.gds)

$(VIEWS_KEYS)/$(1).v.key: $(VIEWS_KEYS)/$(1).signoff flow-force
	$$(call stage_key,$$@,$$< $(call flow_results,$(1))/6_final.v)

$(VIEWS_DIR)/$(1)/$(1).v: $(VIEWS_KEYS)/$(1).v.key
	$$(call views_copy,$(call flow_results,$(1))/6_final.v)

# Constraints of each mode and grade
$(VIEWS_KEYS)/$(1)_%.sdc.key: $(VIEWS_KEYS)/$(1).signoff flow-force
	$$(call stage_key,$$@,$$< constraints/$(1)_$$*.sdc)

$(VIEWS_KEYS)/$(1)_1000_%.sdc.key: $(VIEWS_KEYS)/$(1)_1000.signoff flow-force
	$$(call stage_key,$$@,$$< constraints/$(1)_1000_$$*.sdc)

$(VIEWS_DIR)/$(1)/$(1)_%.sdc: $(VIEWS_KEYS)/$(1)_%.sdc.key
	$$(call views_copy,constraints/$(1)_$$*.sdc)

# Sign-off's extraction of each corner
$(VIEWS_KEYS)/$(1)_%.spef.key: $(VIEWS_KEYS)/$(1).signoff flow-force
	$$(call stage_key,$$@,$$< $(BUILD)/signoff/$(1)$(VIEWS_RUN)/parasitics/$$($$*_KIT).spef)

$(VIEWS_DIR)/$(1)/$(1)_%.spef: $(VIEWS_KEYS)/$(1)_%.spef.key
	$$(call views_copy,$(BUILD)/signoff/$(1)$(VIEWS_RUN)/parasitics/$$($$*_KIT).spef)

endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))

# ----------------------------------------------------------------------------
# Partition LEF and Liberty
# ----------------------------------------------------------------------------

# Abstract views that the top's sign-off read
PORT_RESULTS := $(call flow_results,egs_port)

$(VIEWS_KEYS)/egs_port.lef.key: $(VIEWS_KEYS)/egs_top.signoff flow-force
	$(call stage_key,$@,$< $(PORT_RESULTS)/egs_port.lef)

$(VIEWS_DIR)/egs_port/egs_port.lef: $(VIEWS_KEYS)/egs_port.lef.key
	$(call views_copy,$(PORT_RESULTS)/egs_port.lef)

$(VIEWS_KEYS)/egs_port_%.lib.key: $(VIEWS_KEYS)/egs_top.signoff flow-force
	$(call stage_key,$@,$< $(PORT_RESULTS)/egs_port_$*.lib)

$(VIEWS_DIR)/egs_port/egs_port_%.lib: $(VIEWS_KEYS)/egs_port_%.lib.key
	$(call views_mark,$(PORT_RESULTS)/egs_port_$*.lib)

# ----------------------------------------------------------------------------
# Top LEF and Liberty
# ----------------------------------------------------------------------------

TOP_RESULTS := $(call flow_results,egs_top)

# Abstract from the routed database
$(VIEWS_KEYS)/egs_top.lef.key: $(VIEWS_KEYS)/egs_top.signoff flow-force
	$(call stage_key,$@,$< $(TOP_RESULTS)/6_final.odb flow/scripts/views_lef.tcl)

$(VIEWS_DIR)/egs_top/egs_top.lef: $(VIEWS_KEYS)/egs_top.lef.key
	rm -f $(VIEWS_WORK)/egs_top.lef
	$(call views_make,egs_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/views_lef.tcl \
	  RUN_LOG_NAME_STEM=views_lef VIEWS_OUT=$(abspath $(VIEWS_WORK))/egs_top.lef
	$(call views_copy,$(VIEWS_WORK)/egs_top.lef)

# One corner a session. The top reads the partition's view and its own
# parasitics of the same corner.
$(VIEWS_KEYS)/egs_top_%.lib.key: $(VIEWS_KEYS)/egs_top.signoff $(VIEWS_DIR)/egs_port/egs_port_%.lib \
                                 $(VIEWS_DIR)/egs_top/egs_top_%.spef flow-force
	$(call stage_key,$@,$(filter-out flow-force,$^) $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc \
	  flow/egs_top/config.mk flow/scripts/views_timing.tcl $(VIEWS_SRAMS) $(call views_kit,$*))

$(VIEWS_DIR)/egs_top/egs_top_%.lib: $(VIEWS_KEYS)/egs_top_%.lib.key
	rm -f $(VIEWS_WORK)/egs_top_$*.lib
	$(call views_make,egs_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/views_timing.tcl \
	  RUN_LOG_NAME_STEM=views_timing_$* VIEWS_CORNER=$* \
	  VIEWS_LIBERTY='$$($($*_FLOW_LIBS)) $$(ADDITIONAL_LIBS) $(abspath $(VIEWS_DIR)/egs_port/egs_port_$*.lib)' \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/egs_top/egs_top_$*.spef) \
	  VIEWS_OUT=$(abspath $(VIEWS_WORK))/egs_top_$*.lib
	$(call views_mark,$(VIEWS_WORK)/egs_top_$*.lib)

# Sessions one after another, so that make -j stays within VIEWS_CORES
$(VIEWS_DIR)/egs_top/egs_top_slow.lib:    | $(VIEWS_DIR)/egs_top/egs_top.lef
$(VIEWS_DIR)/egs_top/egs_top_typical.lib: | $(VIEWS_DIR)/egs_top/egs_top_slow.lib
$(VIEWS_DIR)/egs_top/egs_top_fast.lib:    | $(VIEWS_DIR)/egs_top/egs_top_typical.lib

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

views: $(VIEWS_FILES)
	$(VIEWS_CHECK) $(addprefix $(VIEWS_DIR)/,$(VIEWS_LEVELS))

check-views: $(VIEWS_FILES)
	$(VIEWS_CHECK) $(addprefix $(VIEWS_DIR)/,$(VIEWS_LEVELS))

# The check must fail on a copy of the partition's views that
# tests/cases/views_damage.tcl has damaged
VIEWS_CASE := $(VIEWS_DIR)/cases/egs_port

check-views-cases: $(call views_files,egs_port)
	rm -rf $(VIEWS_CASE)
	mkdir -p $(dir $(VIEWS_CASE))
	cp -r $(VIEWS_DIR)/egs_port $(VIEWS_CASE)
	tclsh tests/cases/views_damage.tcl $(VIEWS_CASE)
	@if $(VIEWS_CHECK) $(VIEWS_CASE) > $(VIEWS_CASE).log 2>&1; then \
	  echo "FAIL  views check passed its damaged case"; exit 1; \
	fi
	$(call expect_lines,tests/cases/views_damage.expected,$(VIEWS_CASE).log)
	@grep '^FAIL\|^VIEWS' $(VIEWS_CASE).log
	@echo "PASS  views check fails on tests/cases/views_damage.tcl"

.PHONY: views check-views check-views-cases
