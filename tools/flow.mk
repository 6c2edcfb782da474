# ============================================================================
# tools/flow.mk   Place-and-route tool and netlist hand-off
# ============================================================================

# ----------------------------------------------------------------------------
# Router
# ----------------------------------------------------------------------------

# laypnr takes OpenROAD's command line and Tcl, so the stock flow and the
# project's own scripts run on it unchanged.
PNR_EXE        ?= /usr/local/bin/laypnr
PNR_BATCH       = $(PNR_EXE) -no_init -no_splash -exit
ORFS_TOOL_ARGS  = OPENROAD_EXE=$(PNR_EXE)

# Warnings expected of a flat timing session: LPN-0068, no LEF read, so the
# design is linked from Liberty for timing alone; ORD-2100, a mode's new link
# deletes the last mode's constraints, which the mode reads again. Those
# and the file reads carry no finding in its log.
PNR_FLAT_WARNINGS = LPN-0068 ORD-2100
PNR_LOG_NOISE     = ^read \|^generated-by\|LPN-0068\|ORD-2100

# ----------------------------------------------------------------------------
# Netlist hand-off
# ----------------------------------------------------------------------------

# gatesyn runs outside the stock flow. Its netlist and SDC are copied in as
# the flow's own synthesis results (1_2_yosys.v, 1_2_yosys.sdc), so the
# flow starts from its synth_odb step and never calls Yosys.
PORT_NETLIST   ?= build/synth/egs_port/egs_port.v
TOP_NETLIST    ?= build/synth/egs_top/egs_top.v
