source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# M6 tracks move from 0.016 to 0.020 um, so that a partition turned upside down keeps its M4
# and M6 edge pins on the tracks of the level above.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064
