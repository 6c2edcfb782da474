# ============================================================================
# flow/egs_top/config.mk   Layout settings of the shared top
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME          = egs_top
export PLATFORM             = asap7
export SDC_FILE             = $(FLOW_SDC)
export FLOW_SCRIPTS         = $(FLOW_ROOT)/flow/scripts
export PORT_VIEWS           = $(FLOW_ROOT)/build/egs_port/results/asap7/egs_port/base

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# SLVT is open to the repair after the tree, which swaps it in on the paths
# that miss 1.0 ns (run 023)
export ASAP7_USE_VT         = RVT LVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                              $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                              $(PORT_VIEWS)/egs_port.lef
# The partition's routed layout goes into the top's GDS, its via cells
# renamed so that the merge can't join them with the top's own
export ADDITIONAL_GDS       = $(PORT_VIEWS)/egs_port_cells.gds
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_VIEWS)/egs_port_slow.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_VIEWS)/egs_port_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilisation counts the top's cells after the scan swap, taps and SRAMs
# against the core less the four partitions.
export CORE_UTILIZATION     = 52
export CORE_MARGIN          = 1.08
export BUMP_PITCH           = 48
export BUMP_OFFSET          = 24
export BUMP_PAD             = 16
export CORRIDOR_TRACK_SHARE = 0.5
export LANE_WIDTH           = 10.8
export SIDE_CHANNEL         = 4.32
export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 2.16
export PDN_TCL              = $(FLOW_SCRIPTS)/top_pdn.tcl

# ----------------------------------------------------------------------------
# Pins and scan
# ----------------------------------------------------------------------------

export PIN_SIDES            = enq* left deq* right * top
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export SCAN_CHAINS          = clk:28-32 hclk:33-33
export SCAN_MAX_LENGTH      = 1200
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL      = $(FLOW_SCRIPTS)/scan_enable_split.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY        = 0.60
export TNS_END_PERCENT      = 100

# Timing-driven placement at 1.0 ns pulled the crossbar's nets into the
# mouth of the east corridor, and global routing overflowed by 7,829 tracks
# there (run 022). Placed for wire alone the top overflowed by 240, and the
# repair after the tree met the clock on every path but two (run 023).
export GPL_TIMING_DRIVEN    = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Repair waits for the tree, so that port budgets follow the clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL          = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL         = $(FLOW_SCRIPTS)/cts_post.tcl

# Hold into the top's flops from the partitions lost 17 to 20 ps from the
# tree stage to flat timing of the routed levels (run 010)
export HOLD_SLACK_MARGIN    = 35
export REPAIR_CASE_PORTS    = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The repair after global routing buffered 9,599 of 45,599 nets for slew
# margins that no limit asks for, and the rerouted design overflowed by
# 46,434 tracks against 191 before it (run 009). Timing is repaired after the
# clock tree, and the final corners report what routing leaves.
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/upper_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_corners.tcl
