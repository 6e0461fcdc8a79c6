# CLOCK TREE
source $::env(FLOW_LIB)/clock_post.tcl
