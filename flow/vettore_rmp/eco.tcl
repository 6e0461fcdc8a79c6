# ECO
# No change has been asked for. An ECO is a script on the routed database of the frozen design.
