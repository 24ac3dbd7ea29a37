# SETTINGS OF THE 1.5 MEND
# Read by eco/common.tcl through ECO_SETTINGS in every stage of the mend.
# The mend touches long nets whose far pins stay, such as a port's buffered net that runs along the
# south edge: they keep their wires, and the route changes only their ends at the edit.
set ::eco_keep_wires 1
# The antenna repair on global routes bridges only the mend's own nets, not nets elsewhere that meet
# the rule within its margin.
set ::eco_local_antennas 1
