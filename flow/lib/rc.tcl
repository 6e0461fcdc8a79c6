source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, the figure of the thin layers.
# Clock trunks are routed on M5 and above, so estimate them with that layer's figures.
set_wire_rc -clock -layer M5
