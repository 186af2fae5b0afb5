# spare cells that release 1.7 takes from release 1.6's groups
spare_13_mux2_1_0     # void_count[0] | label_overflow
spare_13_nor2_1_0     # void_count[1] | label_overflow
spare_13_inv_2_0
spare_13_nor2_1_1     # void_count[2] | label_overflow
spare_13_inv_4_0
spare_13_nor3_1_0     # void_count[3] | label_overflow
spare_13_a21oi_1_0
spare_59_mux2_1_0     # void_count[4] | label_overflow
spare_59_nor2_1_0     # void_count[5] | label_overflow
spare_59_inv_2_0
spare_59_nor2_1_1     # void_count[6] | label_overflow
spare_59_inv_4_0
spare_23_inv_2_0      # total quotient shift-in
spare_23_o21ai_1_0
spare_23_inv_4_0      # largest quotient shift-in
spare_23_a21oi_1_0
