# CLOCK TREE
# Not built yet. With the first tree this hook sets clock_tree_built, sources the flow
# SDC again so that the port budgets take their reference pins, repairs timing, and
# hangs the SRAM and register-file clock pins on the register tree.
