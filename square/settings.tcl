# RELEASE 1.5 SETTINGS
# Read by every layout stage of 1.5 and by no stage of 1.0 to 1.4. A trial names a file of its own in
# SQUARE_TRIAL, read after this one.

# FLOORPLAN (um)
# The channel banks stand in the centre below the north row, or as a third stack on the south edge.
set ::square_arrangement south
# Four turned macros leave 111.54 um across the core. The middle channel holds the 27 tap pins on
# adjacent met2 tracks and reaches the port 1 ties of the two middle macros, whose clk1 pins the
# router could not reach with the pairs abutting (R59). The two north pair channels share the rest.
# Without a middle channel, the taps enter at the top of both pair channels, in order.
set ::square_north_channel 14.0
# The horizontal pair channel of each stack, and in the centre arrangement the channel between the
# north row and the channel banks.
set ::square_corner_pair 80.0
set ::square_upper_channel 50.0
# Soft blockages on the strips beside the upper macros of the south stacks.
set ::square_strip_keep_out 1
# A soft blockage in the band in front of each north pair channel's mouth.
set ::square_turn_keep_out 1
# Height of the zone at the core's south edge that the lower strips keep for logic (0 for all of them).
set ::square_pin_zone 0
# The blockage at the far end of each corner pair channel stops this far short of the last port 0 pin.
set ::square_blind_margin 10.0
# Depth of the soft blockage at each pair channel's mouth.
set ::square_mouth_depth 30.0
# CLOCK TREE
# Each macro gate hangs above the leaf of most of its capture flops (leaf); from there it climbs up to
# two levels, to where clk0 comes nearest its capture flops' mean arrival (centred), or until clk0
# trails the mean arrival of the clock's flops by at most ::square_gate_bound ns (bounded).
set ::square_gate_rule bounded
set ::square_gate_bound 0.15

# Pins stand at most this many tracks apart.
set ::square_pin_tracks_max 10

if {[info exists ::env(SQUARE_TRIAL)] && $::env(SQUARE_TRIAL) ne ""} { source $::env(SQUARE_TRIAL) }
