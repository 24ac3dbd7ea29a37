# ROUTER OPTIONS
# Options that only the installed router takes. The flow scripts read them from these variables, so a
# change of router needs only another copy of this file.

# Global routes stay on real tracks, so the overflow count is the one detailed routing will meet.
set ::global_route_track_options {-keep_to_tracks}

# The final design rule check runs the detailed router in checking mode, without routing.
set ::route_check_options {-check_only}
