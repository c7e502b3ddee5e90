# spare modules of the saturation flag, by function
# clip K: stage-11 register clip_q[K] and the OAI22 that pairs its two lanes
clip 0 lanes 0 1 spare_5_2
clip 1 lanes 2 5 spare_6_2
clip 2 lanes 3 4 spare_6_3
clip 3 lanes 6 7 spare_7_2

# OR of the four registers, beside them, and the buffer for the wire to the flag
pair_low spare_6_2
pair_high spare_6_3
pair_both spare_6_2

# flag, beside the latency monitors whose clock gate it shares
flag spare_2_3

# STATUS bit 14 of the read multiplexer, beside the read data register
read spare_3_3
