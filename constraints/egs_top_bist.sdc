# ============================================================================
# egs_top_bist.sdc   Shared top constraints, memory BIST mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 1120  [get_ports clk]
create_clock -name hclk -period 2000  [get_ports hclk]
create_clock -name tck  -period 20000 [get_ports tck]

set_clock_uncertainty -setup 34 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# Test mode off
set_case_analysis 0 [get_ports test_mode]

# The pool's bank muxes select the BIST engine from bist_active, a register
# behind the BIST start synchroniser, so no case analysis holds them. Both
# arms, engine and crossbar, are timed at the full core clock in this mode
# and in func.

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The pool banks have only a typical view and take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set host_edge [at_mean_arrival hclk]
set test_edge [at_mean_arrival tck]

# West edge, enqueue
set west_inputs  [get_ports {enq*_valid enq*_data*}]
set west_outputs [get_ports enq*_ready]
set_input_delay  {*}$core_edge -max 505 $west_inputs
set_input_delay  {*}$core_edge -min 0   $west_inputs
set_output_delay {*}$core_edge -max 505 $west_outputs
set_output_delay {*}$core_edge -min 0   $west_outputs

# East edge, dequeue and credit
set east_inputs  [get_ports deq*_credit]
set east_outputs [get_ports {deq*_valid deq*_data*}]
set_input_delay  {*}$core_edge -max 730 $east_inputs
set_input_delay  {*}$core_edge -min 0   $east_inputs
set_output_delay {*}$core_edge -max 730 $east_outputs
set_output_delay {*}$core_edge -min 0   $east_outputs

# North edge, AHB-Lite
set host_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize*
                             ahb_hwdata* ahb_hready}]
set host_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$host_edge -max 1000 $host_inputs
set_input_delay  {*}$host_edge -min 0    $host_inputs
set_output_delay {*}$host_edge -max 1000 $host_outputs
set_output_delay {*}$host_edge -min 0    $host_outputs

# North edge, JTAG at 40% of tck
set test_inputs  [get_ports {jtag_tms jtag_tdi}]
set test_outputs [get_ports jtag_tdo]
set_input_delay  {*}$test_edge -max 8000 $test_inputs
set_input_delay  {*}$test_edge -min 0    $test_inputs
set_output_delay {*}$test_edge -max 8000 $test_outputs
set_output_delay {*}$test_edge -min 0    $test_outputs

# North edge, scan at 40% of each chain's clock. The enable and
# every chain but the last run on clk, the last (33) on hclk.
set core_scan_inputs  [get_ports scan_en]
set core_scan_outputs {}
set host_chain [expr { [llength [get_ports scan_in*]] - 1 }]
for {set chain 0} {$chain < $host_chain} {incr chain} {
  lappend core_scan_inputs  [get_ports scan_in\[$chain\]]
  lappend core_scan_outputs [get_ports scan_out\[$chain\]]
}
set host_scan_inputs  [get_ports scan_in\[$host_chain\]]
set host_scan_outputs [get_ports scan_out\[$host_chain\]]
set_input_delay  {*}$core_edge -max 448 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0   $core_scan_inputs
set_output_delay {*}$core_edge -max 448 $core_scan_outputs
set_output_delay {*}$core_edge -min 0   $core_scan_outputs
set_input_delay  {*}$host_edge -max 800 $host_scan_inputs
set_input_delay  {*}$host_edge -min 0   $host_scan_inputs
set_output_delay {*}$host_edge -max 800 $host_scan_outputs
set_output_delay {*}$host_edge -min 0   $host_scan_outputs

# ============================================================================
# Asynchronous inputs
# ============================================================================

# rst_n reaches only its reset synchroniser. hresetn reaches its own and two
# flops of the AHB-Lite slave, which drop a held transfer and raise
# HREADYOUT. trst_n clears the TAP directly. Their release is bounded to one
# core period, since no clock times it, and they have no hold check.
set_max_delay 1120 -ignore_clock_latency -from [get_ports {rst_n hresetn trst_n}]
set_false_path -hold -from [get_ports {rst_n hresetn trst_n}]

# ============================================================================
# Clock domain crossings
# ============================================================================

# Bridge request and the host-side reset clear enter the core through
# egs_sync. The bridge loads its access word as the request rises and keeps
# it, through a host reset as well, until the core acknowledges or echoes the
# clear. The word is therefore stable for two synchroniser stages before the
# core reads it, and one core period bounds its skew.
set_max_delay 1120 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Bridge acknowledge, read data and the core reset state return to hclk the
# same way.
set_max_delay 1120 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# BIST start leaves the TAP for the core synchroniser.
set_max_delay 1120 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST done and fail of all five engines return to the TAP's synchroniser.
set_max_delay 1120 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
