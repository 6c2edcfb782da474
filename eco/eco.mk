# ============================================================================
# eco/eco.mk   ECOs on the routed levels of the release
# ============================================================================

# An ECO leaves the release's RTL, constraints and layout scripts as they
# are. Its RTL and testbench changes are patches that are applied to a copy
# under build/eco/NAME, and its layout change is a script on the routed
# partition, written as the flow variant NAME of both levels.

# No ECO is open on this release. ECO=NAME on make's command line takes
# eco/NAME to the routed databases of this tree. eco/aging_floor is the ECO
# of release 1.5 on release 1.4's databases, and is built from that
# release's commit.
ECO          ?=

ifneq ($(ECO),)

ECO_SOURCE   := $(BUILD)/eco/$(ECO)
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SCRIPT   := eco/$(ECO)/eco.tcl

eco_results   = build/$(1)/results/asap7/$(1)/$(ECO)
base_results  = build/$(1)/results/asap7/$(1)/base
eco_stamp     = $(call flow_stamps,$(1))/eco_$(ECO)

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy holds rtl/ and tb/ with every patch applied, and the design
# descriptions of both levels pointed at it.
ECO_KEY := $(ECO_SOURCE)/source.key

$(ECO_KEY): flow-force
	$(call stage_key,$@,$(ECO_PATCHES) eco/design_json.py designs/egs_top.json designs/egs_port.json \
	  $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/macros/*.sv))

$(ECO_SOURCE)/source.done: $(ECO_KEY)
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(patch) &&) true
	python3 eco/design_json.py designs/egs_top.json $(ECO_SOURCE) > $(ECO_SOURCE)/design.json
	python3 eco/design_json.py designs/egs_port.json $(ECO_SOURCE) > $(ECO_SOURCE)/egs_port.json
	touch $@

eco-source: $(ECO_SOURCE)/source.done

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# The routed partition of the release is copied in as the ECO's start, and
# the script's database becomes the variant's 6_1_fill.odb. The flow's final
# report and stream-out then write its DEF, netlist, extraction and GDS.
ECO_PORT := $(call eco_results,egs_port)

$(call eco_stamp,egs_port).key: $(call flow_stamps,egs_port)/route.key flow-force
	$(call stage_key,$@,$< $(ECO_SCRIPT) flow/scripts/abstract.tcl flow/scripts/gds_prefix.py)

$(call eco_stamp,egs_port).done: $(call eco_stamp,egs_port).key $(call flow_stamps,egs_port)/final.done
	rm -rf $(ECO_PORT) build/egs_port/logs/asap7/egs_port/$(ECO) build/egs_port/reports/asap7/egs_port/$(ECO)
	mkdir -p $(ECO_PORT)
	cp $(call base_results,egs_port)/6_final.odb $(ECO_PORT)/6_eco_start.odb
	cp $(call base_results,egs_port)/6_final.sdc $(ECO_PORT)/6_eco_start.sdc
	cp $(call base_results,egs_port)/6_final.sdc $(ECO_PORT)/6_final.sdc
	$(call flow_make,egs_port) FLOW_VARIANT=$(ECO) run RUN_SCRIPT=$(FLOW_ROOT)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco
	$(call flow_make,egs_port) FLOW_VARIANT=$(ECO) do-6_report do-gds
	python3 flow/scripts/gds_clear_dates.py $(ECO_PORT)/6_final.gds
	$(foreach corner,$(PORT_ABSTRACT_CORNERS),\
	  $(call flow_make,egs_port) FLOW_VARIANT=$(ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_SOURCE=6_final CORNERS=$(corner) &&) true
	$(KLAYOUT_PYTHON) flow/scripts/gds_prefix.py $(ECO_PORT)/6_final.gds $(ECO_PORT)/egs_port_cells.gds egs_port
	cmp $(call base_results,egs_port)/egs_port.lef $(ECO_PORT)/egs_port.lef
	touch $@

eco-port: $(call eco_stamp,egs_port).done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's routed database is taken as it is. Its final report and GDS are
# written again with the ECO partition's views. Its DEF must come out equal
# to the release's, and its GDS equal to the release's on every layer but
# for the partition's cell, which must equal the ECO partition's GDS.
ECO_TOP := $(call eco_results,egs_top)

eco_top_gds = $(KLAYOUT_PYTHON) eco/top_gds.py $(call base_results,egs_top)/6_final.gds $(1) \
              $(ECO_PORT)/egs_port_cells.gds egs_top egs_port

$(call eco_stamp,egs_top).key: $(call flow_stamps,egs_top)/route.key $(call eco_stamp,egs_port).key flow-force
	$(call stage_key,$@,$(call flow_stamps,egs_top)/route.key $(call eco_stamp,egs_port).key eco/top_gds.py)

$(call eco_stamp,egs_top).done: $(call eco_stamp,egs_top).key $(call flow_stamps,egs_top)/final.done \
                                $(call eco_stamp,egs_port).done
	rm -rf $(ECO_TOP) build/egs_top/logs/asap7/egs_top/$(ECO) build/egs_top/reports/asap7/egs_top/$(ECO)
	mkdir -p $(ECO_TOP)
	cp $(call base_results,egs_top)/6_final.odb $(ECO_TOP)/6_1_fill.odb
	cp $(call base_results,egs_top)/6_final.sdc $(ECO_TOP)/6_1_fill.sdc
	cp $(call base_results,egs_top)/6_final.sdc $(ECO_TOP)/6_final.sdc
	$(call flow_make,egs_top) FLOW_VARIANT=$(ECO) PORT_VIEWS=$(FLOW_ROOT)/$(ECO_PORT) do-6_report do-gds
	python3 flow/scripts/gds_clear_dates.py $(ECO_TOP)/6_final.gds
	cmp $(call base_results,egs_top)/6_final.def $(ECO_TOP)/6_final.def
	$(call eco_top_gds,$(ECO_TOP)/6_final.gds)
	touch $@

eco-top: $(call eco_stamp,egs_top).done

# The GDS comparison must fail on a damaged copy of the ECO top's GDS
ECO_TOP_GDS_CASE := $(BUILD)/checks-$(ECO)/cases/top_gds_damage

check-eco-top-gds-cases: $(call eco_stamp,egs_top).done
	@mkdir -p $(dir $(ECO_TOP_GDS_CASE))
	$(KLAYOUT_PYTHON) tests/cases/top_gds_damage.py $(ECO_TOP)/6_final.gds $(ECO_TOP_GDS_CASE).gds \
	  egs_top egs_port
	@if $(call eco_top_gds,$(ECO_TOP_GDS_CASE).gds) > $(ECO_TOP_GDS_CASE).log 2>&1; then \
	  echo "FAIL  the top's GDS comparison passed its damaged case"; exit 1; \
	fi
	$(call expect_lines,tests/cases/top_gds_damage.expected,$(ECO_TOP_GDS_CASE).log)
	@grep '^FAIL\|^TOP GDS' $(ECO_TOP_GDS_CASE).log
	@echo "PASS  the top's GDS comparison fails on tests/cases/top_gds_damage.py"

.PHONY: eco-source eco-port eco-top check-eco-top-gds-cases

# ----------------------------------------------------------------------------
# Reference netlists
# ----------------------------------------------------------------------------

# The patched RTL synthesized with the release's settings, which the ECO
# layouts are proved equal to
ECO_PORT_SYNTH := $(ECO_SOURCE)/synth/egs_port
ECO_TOP_SYNTH  := $(ECO_SOURCE)/synth/egs_top

$(ECO_PORT_SYNTH)/egs_port.v: $(ECO_SOURCE)/source.done tools/synth.tcl $(PORT_SDC)
	$(call synth_port_copy,$(ECO_PORT_SYNTH),$(addprefix $(ECO_SOURCE)/,$(PORT_RTL)),$(PORT_SDC))

$(ECO_TOP_SYNTH)/egs_top.v: $(ECO_SOURCE)/source.done tools/synth.tcl $(TOP_SDC)
	$(call synth_top_copy,$(ECO_TOP_SYNTH),$(addprefix $(ECO_SOURCE)/,$(TOP_RTL)),$(TOP_SDC))

eco-synth: $(ECO_PORT_SYNTH)/egs_port.v $(ECO_TOP_SYNTH)/egs_top.v

.PHONY: eco-synth

# ----------------------------------------------------------------------------
# Sign-off and checks of the ECO levels
# ----------------------------------------------------------------------------

ECO_SIGNOFF_PORT := $(BUILD)/signoff/egs_port_$(ECO)
ECO_SIGNOFF_TOP  := $(BUILD)/signoff/egs_top_$(ECO)

signoff-eco-port: eco-source eco-synth eco-port
	signoff run signoff/egs_port_$(ECO).toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_PORT)

signoff-eco-top: signoff-eco-port eco-top
	signoff run signoff/egs_top_$(ECO).toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_TOP)

# The project's checks of the routed levels, on the ECO's variant of both,
# with their own output folders. The floorplan checks read the routed
# layouts, since an ECO has no placement stage of its own.
ECO_CHECKS := check-flat check-clock-levels check-scan-port-final check-scan-top-final \
              check-reset-final bist-final ir-port ir-top check-slvt check-eco-top-gds-cases

ECO_SETTINGS := FLOW_VARIANT=$(ECO) PORT_VIEWS=$(FLOW_ROOT)/$(ECO_PORT) \
                FLAT_TOP_DIR=$(ECO_SIGNOFF_TOP) FLAT_PORT_DIR=$(ECO_SIGNOFF_PORT) \
                FLAT_DIR=$(BUILD)/checks-$(ECO)/flat SIM_DIR=$(BUILD)/checks-$(ECO) \
                IR_TOP_POWER=$(ECO_SIGNOFF_TOP)/power/instances.tsv \
                IR_PORT_POWER=$(ECO_SIGNOFF_PORT)/power/instances.tsv

own-checks-eco:
	$(MAKE) $(ECO_CHECKS) $(ECO_SETTINGS)

floorplan-checks-eco:
	$(MAKE) check-floorplan check-floorplan-top $(ECO_SETTINGS) CHECK_STAGE=6_final

# Hand-off views of release 1.5, taken from the ECO levels and their runs
views-eco:
	$(MAKE) views check-views-cases $(ECO_SETTINGS) VIEWS_RUN=_$(ECO)

.PHONY: signoff-eco-port signoff-eco-top own-checks-eco floorplan-checks-eco views-eco

# Partition picture with the ECO cells marked, and a detail around them
runs/egs_port-$(ECO).png: $(call eco_stamp,egs_port).done eco/$(ECO)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(call flow_make,egs_port) FLOW_VARIANT=$(ECO) OPENROAD_EXE=$(PICTURE_EXE) \
	  OR_ARGS=-gui run RUN_SCRIPT=$(FLOW_ROOT)/eco/$(ECO)/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_FILE=$(FLOW_ROOT)/$@ PICTURE_DETAIL=$(FLOW_ROOT)/runs/egs_port-$(ECO)-detail.png \
	  PICTURE_WIDTH=$(PICTURE_WIDTH)
	convert $@ -colors 16 $@
	convert runs/egs_port-$(ECO)-detail.png -colors 16 runs/egs_port-$(ECO)-detail.png

eco-picture: runs/egs_port-$(ECO).png

.PHONY: eco-picture

# Patched RTL and bench of the ECO, as CI runs them
check-eco-port: eco-source
	signoff run signoff/egs_port_$(ECO).toml --only lock,design,bench --out $(BUILD)/signoff-eco-port-check

check-eco-top: eco-source
	signoff run signoff/egs_top_$(ECO).toml --only lock,design,bench --out $(BUILD)/signoff-eco-top-check

.PHONY: check-eco-port check-eco-top

# Setup and hold into the interval registers, before and after the ECO
eco-paths: $(call eco_stamp,egs_port).done
	$(foreach variant,base $(ECO),\
	  $(call flow_make,egs_port) FLOW_VARIANT=$(variant) run RUN_SCRIPT=$(FLOW_ROOT)/eco/$(ECO)/paths.tcl \
	    RUN_LOG_NAME_STEM=eco_paths && \
	  echo "$(variant):" && cat build/egs_port/reports/asap7/egs_port/$(variant)/eco_paths.txt &&) true

.PHONY: eco-paths

# Which ECO cells and rerouted wires the DRC windows of the given sign-off
# folders hold: make eco-drc-windows ECO_DRC_RUNS="build/signoff/... ..."
ECO_DRC_RUNS ?= $(ECO_SIGNOFF_PORT)

eco-drc-windows:
	$(KLAYOUT_PYTHON) eco/$(ECO)/drc_windows.py $(ECO_SIGNOFF_PORT)/frozen $(addsuffix /drc,$(ECO_DRC_RUNS))

# The same in the four partition instances of the top, for the top's runs:
# make eco-drc-windows-top ECO_DRC_TOP_RUNS="build/signoff/... ..."
ECO_DRC_TOP_RUNS ?= $(ECO_SIGNOFF_TOP)

eco-drc-windows-top:
	$(KLAYOUT_PYTHON) eco/$(ECO)/drc_windows.py $(ECO_SIGNOFF_PORT)/frozen --top $(ECO_TOP)/6_final.def \
	  $(addsuffix /drc,$(ECO_DRC_TOP_RUNS))

.PHONY: eco-drc-windows eco-drc-windows-top

endif
