# ============================================================================
# flow/egs_port/config.mk   Layout settings of the port partition
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME          = egs_port
export PLATFORM             = asap7
export SDC_FILE             = $(FLOW_SDC)
export FLOW_SCRIPTS         = $(FLOW_ROOT)/flow/scripts

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# SLVT is open to the repair after the tree, which swaps it in on the paths
# that miss 1.0 ns (run 023)
export ASAP7_USE_VT         = RVT LVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilisation counts standard cells after the scan swap, taps and macros.
# The counter's eight-entry write buffer added 181 um2 of cells, and 55.35%
# keeps the outline of releases 2.0 and 2.1 (117.504 x 112.320 um), whose
# place the top's floorplan holds.
export CORE_UTILIZATION     = 55.35
export CORE_ASPECT_RATIO    = 0.957
export CORE_MARGIN          = 1.08
export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/port_floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/port_macros.tcl
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 2.16
export PDN_TCL              = $(FLOW_SCRIPTS)/port_pdn.tcl

# ----------------------------------------------------------------------------
# Pins and scan
# ----------------------------------------------------------------------------

export PIN_SIDES            = * right
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/port_pins.tcl
export SCAN_CHAINS          = clk:0-6
export SCAN_MAX_LENGTH      = 1200
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL      = $(FLOW_SCRIPTS)/scan_enable_split.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY        = 0.62
export TNS_END_PERCENT      = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Repair waits for the tree, so that port budgets follow the clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL          = $(FLOW_SCRIPTS)/cts_pre.tcl

# The top's tree is built mostly of SLVT and LVT buffers. An RVT tree here
# slowed more than the top's from the fast corner to the slow, so that the
# partitions' flops came 22 to 46 ps ahead of the top's at the fast corner
# (run 029). A tree of the same SLVT buffers tracks the top's across corners.
export CTS_BUF_LIST         = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL \
                              BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
                              BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
                              BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export POST_CTS_TCL         = $(FLOW_SCRIPTS)/cts_post.tcl
export HOLD_SLACK_MARGIN    = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_corners.tcl
