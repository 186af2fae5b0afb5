# release 1.7 on release 1.6's final database: instance, pin, net
# a net that does not exist yet is created; every instance is a placed cell of release 1.6

# void_count bits 0 to 3: void_count | label_overflow from group spare_13
spare_13_mux2_1_0 A0 net6435
spare_13_mux2_1_0 A1 u_analysis.u_void_label.void_count[0]
spare_13_mux2_1_0 S u_analysis.u_void_label.void_count[0]
spare_13_mux2_1_0 X eco_void_count_0
_23446_ A3 eco_void_count_0

spare_13_nor2_1_0 A u_analysis.u_void_label.void_count[1]
spare_13_nor2_1_0 B net6435
spare_13_nor2_1_0 Y eco_void_count_1_n
spare_13_inv_2_0 A eco_void_count_1_n
spare_13_inv_2_0 Y eco_void_count_1
_23448_ A3 eco_void_count_1

spare_13_nor2_1_1 A u_analysis.u_void_label.void_count[2]
spare_13_nor2_1_1 B net6435
spare_13_nor2_1_1 Y eco_void_count_2_n
spare_13_inv_4_0 A eco_void_count_2_n
spare_13_inv_4_0 Y eco_void_count_2
_23449_ A3 eco_void_count_2

# nor3 with C on the tie, a21oi with A1 and A2 on the tie as the inverter
spare_13_nor3_1_0 A u_analysis.u_void_label.void_count[3]
spare_13_nor3_1_0 B net6435
spare_13_nor3_1_0 Y eco_void_count_3_n
spare_13_a21oi_1_0 B1 eco_void_count_3_n
spare_13_a21oi_1_0 Y eco_void_count_3
_23450_ A3 eco_void_count_3

# void_count bits 4 to 6 from group spare_59
spare_59_mux2_1_0 A0 net6435
spare_59_mux2_1_0 A1 u_analysis.u_void_label.void_count[4]
spare_59_mux2_1_0 S u_analysis.u_void_label.void_count[4]
spare_59_mux2_1_0 X eco_void_count_4
_23451_ A3 eco_void_count_4

spare_59_nor2_1_0 A u_analysis.u_void_label.void_count[5]
spare_59_nor2_1_0 B net6435
spare_59_nor2_1_0 Y eco_void_count_5_n
spare_59_inv_2_0 A eco_void_count_5_n
spare_59_inv_2_0 Y eco_void_count_5
_23452_ A3 eco_void_count_5

spare_59_nor2_1_1 A u_analysis.u_void_label.void_count[6]
spare_59_nor2_1_1 B net6435
spare_59_nor2_1_1 Y eco_void_count_6_n
spare_59_inv_4_0 A eco_void_count_6_n
spare_59_inv_4_0 Y eco_void_count_6
_23453_ A1 eco_void_count_6

# the field qualifier and the ratio enable drop label_overflow: its pin joins the framing input
_23445_ A net2123
_40229_ A3 net2123

# quotient shift-in: ~(shift & (fits | pending[40])) from group spare_23
spare_23_inv_2_0 A net4146
spare_23_inv_2_0 Y eco_total_fits
spare_23_o21ai_1_0 A1 eco_total_fits
spare_23_o21ai_1_0 A2 u_analysis.u_result_pack.pending[40]
spare_23_o21ai_1_0 B1 net3563
spare_23_o21ai_1_0 Y eco_total_shift_n
_23505_ B1 eco_total_shift_n

spare_23_inv_4_0 A net4127
spare_23_inv_4_0 Y eco_largest_fits
spare_23_a21oi_1_0 A1 u_analysis.u_result_pack.pending[40]
spare_23_a21oi_1_0 A2 net3563
spare_23_a21oi_1_0 B1 eco_largest_fits
spare_23_a21oi_1_0 Y eco_largest_shift_n
_23605_ B1 eco_largest_shift_n
