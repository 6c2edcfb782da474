# ============================================================================
# tracks.tcl   Routing tracks with M4 and M6 on one offset
# ============================================================================

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The southern partitions are mirrored in y. Their M4 and M6 pins land on
# the top's tracks only if both layers share one y offset, in the partition
# and in the top alike, so M4 moves from 0.012 to M6's 0.016.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
odb::dbTrackGrid_destroy [$block findTrackGrid $m4]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.016 -y_pitch 0.048
