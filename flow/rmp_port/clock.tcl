# RECEIVE MUX INPUT
source $::env(FLOW_LIB)/clock_edits.tcl
bypass_delay_chain [ord::get_db_block] u_rx_clock_mux/delaybuf_*

# CLOCK TREE
source $::env(FLOW_LIB)/clock_post.tcl
