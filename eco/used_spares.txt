# spare cells that release 1.4 connects, with the function that each takes
spare_5_2_oai22    clip of lanes 0 and 1 (stage 11)
spare_5_2_flop     clip_q[0], on pipe_clk, chain 11
spare_6_2_oai22    clip of lanes 2 and 5 (stage 11)
spare_6_2_flop     clip_q[1], on pipe_clk, chain 13
spare_6_3_oai22    clip of lanes 3 and 4 (stage 11)
spare_6_3_flop     clip_q[2], on pipe_clk, chain 12
spare_7_2_oai22    clip of lanes 6 and 7 (stage 11)
spare_7_2_flop     clip_q[3], on pipe_clk, chain 14
spare_6_2_nand2_0  clip_q[0] or clip_q[1]
spare_6_3_nand2_0  clip_q[2] or clip_q[3]
spare_6_2_nor2_0   no clip_q set
spare_6_2_buf      drives the wire from the requantizer to the flag
spare_2_3_aoi21    next state of saturated_q, clear and reset first
spare_2_3_flop     saturated_q, on the latency monitors' gated clock, chain 4
spare_3_3_nor2_0   address of STATUS, from two decodes of the read multiplexer
spare_3_3_nor2_1   access_valid and saturated_q
spare_3_3_ao22     STATUS bit 14 into read_data_core_q[14]
