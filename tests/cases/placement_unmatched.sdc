# ============================================================================
# placement_unmatched.sdc   A constraint on a port that does not exist
# ============================================================================

set_input_delay -clock clk 100 [get_ports enq_data_missing]
