# ============================================================================
# views_lef.tcl   LEF abstract of a routed level
# ============================================================================

read_db $::env(VIEWS_LAYOUT)/6_final.odb

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
