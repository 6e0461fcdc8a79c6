# SETUP MARGIN
# The global route's repair aims past the loss that the detailed route adds and its estimate
# cannot see. At rmp_port-15 a global route without negative slack at 20 ps of margin came to
# -34.0 ps at SS in sign-off once routed, on the replay engine's loss paths.
set ::env(SETUP_SLACK_MARGIN) $::env(GROUTE_SETUP_MARGIN)
