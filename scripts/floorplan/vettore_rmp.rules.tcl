# OUTLINE
rule outline outline_ratio 7.0 9.0
rule channels-west channels {u_port0 u_port1 u_port2 u_port3} 12
rule channels-east channels {u_port4 u_port5 u_port6 u_port7} 12

# PARTITIONS AND CENTRE
# The east four partitions are mirrored so that their bus pins face the centre column.
rule ports-west instance_orient {u_port0 u_port1 u_port2 u_port3} R0
rule ports-east instance_orient {u_port4 u_port5 u_port6 u_port7} MY
rule centre-macros macros_between {fakeram7_64x256 fakeregfile_64x64} 10 u_port3 u_port4

# KEEP-OUTS
# The halo is the flow's own MACRO_ROWS_HALO_X and _Y, around the partitions as around the SRAMs.
rule keepouts keepouts
rule keepout-cells keepout_cells
not_judged keepout-cells {2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp} \
  "global placement leaves cells off the rows until detailed placement"

# PIN SIDES
# The NoC pins and the clock roots stand over the centre column, so that the NoC wiring never
# runs along the band. The specification gives the resets and scan ports no edge.
rule pins-noc pin_side north {noc_*} -between u_port3 u_port4
rule pins-clock-north pin_side north {core_clk scan_clk} -between u_port3 u_port4
rule pins-mac pin_side south {mac*_* rx_clk* tx_clk}
rule pins-register pin_side west {reg_*}

# SCAN
# Each partition chain passes through the top from scan_in to scan_out, beside the top's own eight.
rule scan-flops scan_flops
rule chains chains 40
not_judged chains {2_floorplan 3_1_place_gp_skip_io 3_2_place_iop} \
  "chains are stitched by location at the end of global placement"

# LAYERS
rule layers routing_layer M7
