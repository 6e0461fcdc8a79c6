# SETUP MARGIN
# The global route's repair aims past the loss that the detailed route adds and its estimate
# cannot see. At rmp_port-15 a global route without negative slack at 20 ps of margin came to
# -34.0 ps at SS in sign-off once routed, on the replay engine's loss paths.
set ::env(SETUP_SLACK_MARGIN) $::env(GROUTE_SETUP_MARGIN)

# LONG NETS
# Wires longer than GROUTE_MAX_WIRE um are buffered before the route. At rmp_port-16 a 12-load
# net in u_replay_engine/u_matcher, driven from 60 um away, read 121 ps of slew at SS on
# placement estimates and 351.8 ps once routed over 161 um, against 320.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length $::env(GROUTE_MAX_WIRE) -slew_margin $::env(SLEW_MARGIN) -verbose
detailed_placement
