# ============================================================================
# egs_port_func.sdc   Port partition constraints, functional mode
# ============================================================================

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk -period 1120 [get_ports clk]

set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The counter banks have only a typical view and take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Each boundary path is split with the top so both halves fit one period
# less the setup uncertainty (1086 ps). The split is derived in Karst-EGS
# Specification, section 10.2.
#
#   ports         other end in the top                  delay  left here
#   inputs        top flop and wire to the pin            400        686
#   pool_nrsp_*   next bank read and return mux           700        386
#   outputs       wire and logic into a top flop          600        486
#   scan_*        40% at the top's pins and its wire      698        388

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Reset from the top's reset pipeline
set reset_inputs [get_ports rst_n]
set_input_delay {*}$core_edge -max 400 $reset_inputs
set_input_delay {*}$core_edge -min 0   $reset_inputs

# Enqueue from the top's west slice
set enqueue_inputs  [get_ports {enq_valid enq_data*}]
set enqueue_outputs [get_ports enq_ready]
set_input_delay  {*}$core_edge -max 400 $enqueue_inputs
set_input_delay  {*}$core_edge -min 0   $enqueue_inputs
set_output_delay {*}$core_edge -max 600 $enqueue_outputs
set_output_delay {*}$core_edge -min 0   $enqueue_outputs

# Credit from the top's credit register
set credit_inputs [get_ports deq_credit]
set_input_delay {*}$core_edge -max 400 $credit_inputs
set_input_delay {*}$core_edge -min 0   $credit_inputs

# Pool requests and readies
set pool_inputs [get_ports {pool_alloc_valid pool_alloc_id* pool_free_count*
                            pool_dwr_ready pool_lwr_ready pool_nrd_ready
                            pool_pick_ready}]
set pool_outputs [get_ports {pool_alloc_take
                             pool_dwr_valid pool_dwr_id* pool_dwr_data* pool_dwr_urgent
                             pool_lwr_valid pool_lwr_id* pool_lwr_next*
                             pool_nrd_valid pool_nrd_id* pool_nrd_tag*
                             pool_pick_valid pool_pick_id*}]
set_input_delay  {*}$core_edge -max 400 $pool_inputs
set_input_delay  {*}$core_edge -min 0   $pool_inputs
set_output_delay {*}$core_edge -max 600 $pool_outputs
set_output_delay {*}$core_edge -min 0   $pool_outputs

# Next-pointer data straight from the top's next banks
set response_inputs [get_ports {pool_nrsp_valid pool_nrsp_tag* pool_nrsp_next*}]
set_input_delay {*}$core_edge -max 700 $response_inputs
set_input_delay {*}$core_edge -min 0   $response_inputs

# Register bus
set register_inputs  [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay  {*}$core_edge -max 400 $register_inputs
set_input_delay  {*}$core_edge -min 0   $register_inputs
set_output_delay {*}$core_edge -max 600 $register_outputs
set_output_delay {*}$core_edge -min 0   $register_outputs

# Memory BIST
set bist_inputs  [get_ports bist_start]
set bist_outputs [get_ports {bist_done bist_fail}]
set_input_delay  {*}$core_edge -max 400 $bist_inputs
set_input_delay  {*}$core_edge -min 0   $bist_inputs
set_output_delay {*}$core_edge -max 600 $bist_outputs
set_output_delay {*}$core_edge -min 0   $bist_outputs

# Scan at 40% of the clock at the top's north pins, and 250 ps for the
# top's wire from there, which runs up to 290 um to a south partition
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$core_edge -max 698 $scan_inputs
set_input_delay  {*}$core_edge -min 0   $scan_inputs
set_output_delay {*}$core_edge -max 698 $scan_outputs
set_output_delay {*}$core_edge -min 0   $scan_outputs
