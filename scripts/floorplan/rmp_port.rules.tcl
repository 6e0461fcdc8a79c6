# UTILIZATION
# Logic cells and macros start at 54% of the core. We accept two points either way, because RTL
# changes move the cell area that much between landings and the outline is resized only when a
# synthesis leaves this band.
rule utilization utilization 0.54 0.02

# KEEP-OUTS
# The halo is the flow's own MACRO_ROWS_HALO_X and _Y. Rows and taps are judged from the floorplan on,
# every cell only once it is legalized.
rule keepouts keepouts
rule keepout-cells keepout_cells
not_judged keepout-cells {2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp} \
  "global placement leaves cells off the rows until detailed placement"

# PIN SIDES
# Resets stand beside their own clocks, and port_id with the top buses that tie it.
rule pins-north pin_side north {dn_* up_* core_clk core_rst_n port_id*}
rule pins-south pin_side south {mac_* rx_clk rx_rst_n tx_clk tx_rst_n scan_*}
rule pins-all pins_covered

# MACROS
# A macro counts as flush within 0.3 um, about one row, because its origin is snapped to the track grid.
# A replay SRAM joins the group within 6 um of another, which allows the 5 um pin escape channels and the snapping.
rule replay-group macro_group {fakeram_256x128 fakeram_256x64} 4 west 6.0 0.3
rule descriptors-north macro_edge fakeregfile_128x64 1 north 5.0

# SCAN
rule scan-flops scan_flops
rule chains chains 4
not_judged chains {2_floorplan 3_1_place_gp_skip_io 3_2_place_iop} \
  "chains are stitched by location at the end of global placement"

# LAYERS
rule layers routing_layer M6
