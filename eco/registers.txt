u_sequencer.stat_field_err[*]
u_sequencer.stat_tap_err[*]
