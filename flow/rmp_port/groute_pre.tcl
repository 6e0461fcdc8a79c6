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

# SLEW MARGIN
# The repair after the global route aims at 45% below the slew limit. At rmp_port-17 the
# detailed route raised the slowest nets' slew over the global route's estimate by up to 1.62
# times at SS (u_matcher/net7138, 180.5 to 293.1 ps), and by 1.50 on the 99-load loss net that
# failed at 321.7 ps (332.5 at FF), against 320. A 176 ps target times 1.62 comes to 285 ps at
# SS and about 295 ps at FF.
set ::env(SLEW_MARGIN) $::env(GROUTE_SLEW_MARGIN)
