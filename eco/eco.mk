# ============================================================================
# eco/eco.mk   ECOs on the routed levels of the release
# ============================================================================

# An ECO leaves the release's RTL, constraints and layout scripts as they
# are. Its RTL and testbench changes are patches that are applied to a copy
# under build/eco/NAME, and its layout change is a script on the routed
# partition, written as the flow variant NAME of both levels.

ECO          := aging_floor
ECO_SOURCE   := $(BUILD)/eco/$(ECO)
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SCRIPT   := eco/$(ECO)/eco.tcl

eco_results   = build/$(1)/results/asap7/$(1)/$(ECO)
eco_stamp     = $(call flow_stamps,$(1))/eco_$(ECO)

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy holds rtl/ and tb/ with every patch applied, and the design
# descriptions of both levels pointed at it.
ECO_KEY := $(ECO_SOURCE)/source.key

$(ECO_KEY): flow-force
	$(call stage_key,$@,$(ECO_PATCHES) eco/design_json.py design.json designs/egs_port.json \
	  $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/macros/*.sv))

$(ECO_SOURCE)/source.done: $(ECO_KEY)
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(patch) &&) true
	python3 eco/design_json.py design.json $(ECO_SOURCE) > $(ECO_SOURCE)/design.json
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
	cp $(call flow_results,egs_port)/6_final.odb $(ECO_PORT)/6_eco_start.odb
	cp $(call flow_results,egs_port)/6_final.sdc $(ECO_PORT)/6_eco_start.sdc
	cp $(call flow_results,egs_port)/6_final.sdc $(ECO_PORT)/6_final.sdc
	$(call flow_make,egs_port) FLOW_VARIANT=$(ECO) run RUN_SCRIPT=$(FLOW_ROOT)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco
	$(call flow_make,egs_port) FLOW_VARIANT=$(ECO) do-6_report do-gds
	python3 flow/scripts/gds_clear_dates.py $(ECO_PORT)/6_final.gds
	$(foreach corner,$(PORT_ABSTRACT_CORNERS),\
	  $(call flow_make,egs_port) FLOW_VARIANT=$(ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_SOURCE=6_final CORNERS=$(corner) &&) true
	$(KLAYOUT_PYTHON) flow/scripts/gds_prefix.py $(ECO_PORT)/6_final.gds $(ECO_PORT)/egs_port_cells.gds egs_port
	cmp $(call flow_results,egs_port)/egs_port.lef $(ECO_PORT)/egs_port.lef
	touch $@

eco-port: $(call eco_stamp,egs_port).done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's routed database is taken as it is. Its final report and GDS are
# written again with the ECO partition's views, and its DEF must come out
# equal to the release's.
ECO_TOP := $(call eco_results,egs_top)

$(call eco_stamp,egs_top).key: $(call flow_stamps,egs_top)/route.key $(call eco_stamp,egs_port).key flow-force
	$(call stage_key,$@,$(call flow_stamps,egs_top)/route.key $(call eco_stamp,egs_port).key)

$(call eco_stamp,egs_top).done: $(call eco_stamp,egs_top).key $(call flow_stamps,egs_top)/final.done \
                                $(call eco_stamp,egs_port).done
	rm -rf $(ECO_TOP) build/egs_top/logs/asap7/egs_top/$(ECO) build/egs_top/reports/asap7/egs_top/$(ECO)
	mkdir -p $(ECO_TOP)
	cp $(call flow_results,egs_top)/6_final.odb $(ECO_TOP)/6_1_fill.odb
	cp $(call flow_results,egs_top)/6_final.sdc $(ECO_TOP)/6_1_fill.sdc
	cp $(call flow_results,egs_top)/6_final.sdc $(ECO_TOP)/6_final.sdc
	$(call flow_make,egs_top) FLOW_VARIANT=$(ECO) PORT_VIEWS=$(FLOW_ROOT)/$(ECO_PORT) do-6_report do-gds
	python3 flow/scripts/gds_clear_dates.py $(ECO_TOP)/6_final.gds
	cmp $(call flow_results,egs_top)/6_final.def $(ECO_TOP)/6_final.def
	touch $@

eco-top: $(call eco_stamp,egs_top).done

.PHONY: eco-source eco-port eco-top

# ----------------------------------------------------------------------------
# Reference netlists
# ----------------------------------------------------------------------------

# The patched RTL synthesized with the release's settings, which the ECO
# layouts are proved equal to
ECO_PORT_SYNTH := $(ECO_SOURCE)/synth/egs_port
ECO_TOP_SYNTH  := $(ECO_SOURCE)/synth/egs_top

$(ECO_PORT_SYNTH)/egs_port.v: $(ECO_SOURCE)/source.done tools/synth.tcl constraints/egs_port_func.sdc
	$(call synth_port_copy,$(ECO_PORT_SYNTH),$(addprefix $(ECO_SOURCE)/,$(PORT_RTL)))

$(ECO_TOP_SYNTH)/egs_top.v: $(ECO_SOURCE)/source.done tools/synth.tcl constraints/egs_top_func.sdc
	$(call synth_top_copy,$(ECO_TOP_SYNTH),$(addprefix $(ECO_SOURCE)/,$(TOP_RTL)))

eco-synth: $(ECO_PORT_SYNTH)/egs_port.v $(ECO_TOP_SYNTH)/egs_top.v

.PHONY: eco-synth
