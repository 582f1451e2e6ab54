# Overlap trim of ddp_slice in spare gates

# Format, read by scripts/a1_logic.py --patch
#   signal NAME = EXPRESSION            a value over A1 nets (& | ^ ~)
#   gate NAME TYPE PIN SOURCE ...       a spare gate
#   replace SIGNAL SOURCE [INVERSE] [buffered]
#                                       loads of the A0 nets carrying SIGNAL take SOURCE
#   move SIGNAL SOURCE [INVERSE]        every such load takes SOURCE, unchecked
#   connect REGISTER PIN SOURCE         an A0 register pin takes SOURCE
#   flop REGISTER D SOURCE              a new register on a spare flop
# A SOURCE is a gate, an A1 net or signal found on an A0 net by its levels,
# ~ of one of them, or 0. The QN of a new register is ~REGISTER. A replace
# moves a load only where that puts points right and breaks none in both
# stimuli. With buffered, an A0 buffer whose loads mostly moved takes the
# source at its input instead. A move is for a change that is right only
# together with a later one, and the final check and the proof cover it.

# Take below out of the overlap code. Until in_order follows, this turns
# some overlaps into code 4, so it cannot be checked on its own.
move u_merge.below 0

# Merge in order from at or below rcv_nxt
gate in_order NAND2xp5 A ~u_merge.at_rcv_nxt B ~u_merge.below
gate out_of_order AO22x1 A1 ~u_merge.at_rcv_nxt A2 ~u_merge.below B1 0 B2 0
replace u_merge.at_rcv_nxt in_order out_of_order buffered

# The top bit of list_out follows in_order as well. A0 leaves out its
# rcv_nxt term while at_rcv_nxt holds, since rcv_nxt[15] is low then.
gate list_top_hold AO22x1 A1 ~u_merge.rcv_nxt[15] A2 ~u_merge.rcv_nxt[15] B1 in_order B2 in_order
replace ~u_merge.rcv_nxt[15] list_top_hold

# First placed byte: rcv_nxt below it, else seg_first. The difference of
# the two is taken ahead of below, which then passes through two gates.

gate rcv_n_1 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[1] B1 ~u_merge.select_recent B2 ~u_merge.other_list[1]
gate rcv_n_2 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[2] B1 ~u_merge.select_recent B2 ~u_merge.other_list[2]
gate rcv_n_3 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[3] B1 ~u_merge.select_recent B2 ~u_merge.other_list[3]
gate rcv_n_4 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[4] B1 ~u_merge.select_recent B2 ~u_merge.other_list[4]
gate rcv_n_6 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[6] B1 ~u_merge.select_recent B2 ~u_merge.other_list[6]
gate rcv_n_7 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[7] B1 ~u_merge.select_recent B2 ~u_merge.other_list[7]
gate rcv_n_8 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[8] B1 ~u_merge.select_recent B2 ~u_merge.other_list[8]
gate rcv_n_13 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[13] B1 ~u_merge.select_recent B2 ~u_merge.other_list[13]
gate rcv_n_14 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[14] B1 ~u_merge.select_recent B2 ~u_merge.other_list[14]

gate same_0 XOR2xp5 A ~u_merge.rcv_nxt[0] B u_merge.seg_first[0]
gate same_1 XOR2xp5 A rcv_n_1 B u_merge.seg_first[1]
gate same_2 XOR2xp5 A rcv_n_2 B u_merge.seg_first[2]
gate same_3 XOR2xp5 A rcv_n_3 B u_merge.seg_first[3]
gate same_4 XOR2xp5 A rcv_n_4 B u_merge.seg_first[4]
gate same_5 XOR2xp5 A ~u_merge.rcv_nxt[5] B u_merge.seg_first[5]
gate same_6 XOR2xp5 A rcv_n_6 B u_merge.seg_first[6]
gate same_7 XOR2xp5 A rcv_n_7 B u_merge.seg_first[7]
gate same_8 XOR2xp5 A rcv_n_8 B u_merge.seg_first[8]
gate same_9 XOR2xp5 A ~u_merge.rcv_nxt[9] B u_merge.seg_first[9]
gate same_10 XOR2xp5 A ~u_merge.rcv_nxt[10] B u_merge.seg_first[10]
gate same_11 XOR2xp5 A ~u_merge.rcv_nxt[11] B u_merge.seg_first[11]
gate same_12 XOR2xp5 A ~u_merge.rcv_nxt[12] B u_merge.seg_first[12]
gate same_13 XOR2xp5 A rcv_n_13 B u_merge.seg_first[13]
gate same_14 XOR2xp5 A rcv_n_14 B u_merge.seg_first[14]

gate moved_0 NOR2xp33 A ~u_merge.below B same_0
gate moved_1 NOR2xp33 A ~u_merge.below B same_1
gate moved_2 NOR2xp33 A ~u_merge.below B same_2
gate moved_3 NOR2xp33 A ~u_merge.below B same_3
gate moved_4 NOR2xp33 A ~u_merge.below B same_4
gate moved_5 NOR2xp33 A ~u_merge.below B same_5
gate moved_6 NOR2xp33 A ~u_merge.below B same_6
gate moved_7 NOR2xp33 A ~u_merge.below B same_7
gate moved_8 NOR2xp33 A ~u_merge.below B same_8
gate moved_9 NOR2xp33 A ~u_merge.below B same_9
gate moved_10 NOR2xp33 A ~u_merge.below B same_10
gate moved_11 NOR2xp33 A ~u_merge.below B same_11
gate moved_12 NOR2xp33 A ~u_merge.below B same_12
gate moved_13 NOR2xp33 A ~u_merge.below B same_13
gate moved_14 NOR2xp33 A ~u_merge.below B same_14

gate start_0 XOR2xp5 A u_merge.seg_first[0] B moved_0
gate start_1 XOR2xp5 A u_merge.seg_first[1] B moved_1
gate start_2 XOR2xp5 A u_merge.seg_first[2] B moved_2
gate start_3 XOR2xp5 A u_merge.seg_first[3] B moved_3
gate start_4 XOR2xp5 A u_merge.seg_first[4] B moved_4
gate start_5 XOR2xp5 A u_merge.seg_first[5] B moved_5
gate start_6 XOR2xp5 A u_merge.seg_first[6] B moved_6
gate start_7 XOR2xp5 A u_merge.seg_first[7] B moved_7
gate start_8 XOR2xp5 A u_merge.seg_first[8] B moved_8
gate start_9 XOR2xp5 A u_merge.seg_first[9] B moved_9
gate start_10 XOR2xp5 A u_merge.seg_first[10] B moved_10
gate start_11 XOR2xp5 A u_merge.seg_first[11] B moved_11
gate start_12 XOR2xp5 A u_merge.seg_first[12] B moved_12
gate start_13 XOR2xp5 A u_merge.seg_first[13] B moved_13
gate start_14 XOR2xp5 A u_merge.seg_first[14] B moved_14

connect s5_first[0] D start_0
connect s5_first[1] D start_1
connect s5_first[2] D start_2
connect s5_first[3] D start_3
connect s5_first[4] D start_4
connect s5_first[5] D start_5
connect s5_first[6] D start_6
connect s5_first[7] D start_7
connect s5_first[8] D start_8
connect s5_first[9] D start_9
connect s5_first[10] D start_10
connect s5_first[11] D start_11
connect s5_first[12] D start_12
connect s5_first[13] D start_13
connect s5_first[14] D start_14

# Commands count from the first placed byte. The count from rcv_nxt is
# formed ahead of below and chosen as start is.
signal first_count_0 = s4_last[12] ^ s4_first[12]
signal first_count_1 = s4_last[13] ^ s4_first[13] ^ (~s4_last[12] & s4_first[12])
gate last_rcv_0_n XOR2xp5 A s4_last[12] B ~u_merge.rcv_nxt[12]
gate rcv_borrow NOR2xp33 A s4_last[12] B ~u_merge.rcv_nxt[12]
gate last_rcv_13_n XOR2xp5 A s4_last[13] B rcv_n_13
gate last_rcv_1_n XOR2xp5 A last_rcv_13_n B rcv_borrow
gate same_final_0 XOR2xp5 A last_rcv_0_n B first_count_0
gate same_final_1 XOR2xp5 A last_rcv_1_n B first_count_1
gate moved_final_0 NOR2xp33 A ~u_merge.below B same_final_0
gate moved_final_1 NOR2xp33 A ~u_merge.below B same_final_1
gate final_0 XOR2xp5 A first_count_0 B moved_final_0
gate final_1 XOR2xp5 A first_count_1 B moved_final_1
connect s5_final[0] D final_0
connect s5_final[1] D final_1

# Window end reached by rcv_nxt
flop s5_window_used D u_merge.rcv_nxt[15]

# s4_last at or above s5_first, in a tree of bit pairs so that the check
# stays four gates deep. A range is above (gt) when its high part is, and
# at or above (ge) when its high part is above, or at or above with its low
# part at or above.
gate ge_0 NAND2xp5 A ~s4_last[0] B s5_first[0]
gate ge_1 NAND2xp5 A ~s4_last[1] B s5_first[1]
gate ge_2 NAND2xp5 A ~s4_last[2] B s5_first[2]
gate ge_3 NAND2xp5 A ~s4_last[3] B s5_first[3]
gate ge_4 NAND2xp5 A ~s4_last[4] B s5_first[4]
gate ge_5 NAND2xp5 A ~s4_last[5] B s5_first[5]
gate ge_6 NAND2xp5 A ~s4_last[6] B s5_first[6]
gate ge_7 NAND2xp5 A ~s4_last[7] B s5_first[7]
gate ge_8 NAND2xp5 A ~s4_last[8] B s5_first[8]
gate ge_9 NAND2xp5 A ~s4_last[9] B s5_first[9]
gate ge_10 NAND2xp5 A ~s4_last[10] B s5_first[10]
gate ge_11 NAND2xp5 A ~s4_last[11] B s5_first[11]
gate ge_12 NAND2xp5 A ~s4_last[12] B s5_first[12]
gate ge_13 NAND2xp5 A ~s4_last[13] B s5_first[13]
gate ge_14 NAND2xp5 A ~s4_last[14] B s5_first[14]
gate gt_1 NOR2xp33 A ~s4_last[1] B s5_first[1]
gate gt_2 NOR2xp33 A ~s4_last[2] B s5_first[2]
gate gt_3 NOR2xp33 A ~s4_last[3] B s5_first[3]
gate gt_4 NOR2xp33 A ~s4_last[4] B s5_first[4]
gate gt_5 NOR2xp33 A ~s4_last[5] B s5_first[5]
gate gt_6 NOR2xp33 A ~s4_last[6] B s5_first[6]
gate gt_7 NOR2xp33 A ~s4_last[7] B s5_first[7]
gate gt_8 NOR2xp33 A ~s4_last[8] B s5_first[8]
gate gt_9 NOR2xp33 A ~s4_last[9] B s5_first[9]
gate gt_10 NOR2xp33 A ~s4_last[10] B s5_first[10]
gate gt_11 NOR2xp33 A ~s4_last[11] B s5_first[11]
gate gt_12 NOR2xp33 A ~s4_last[12] B s5_first[12]
gate gt_13 NOR2xp33 A ~s4_last[13] B s5_first[13]
gate gt_14 NOR2xp33 A ~s4_last[14] B s5_first[14]

gate ge_14_13 AO22x1 A1 ge_14 A2 ge_13 B1 gt_14 B2 gt_14
gate gt_14_13 AO22x1 A1 ge_14 A2 gt_13 B1 gt_14 B2 gt_14
gate ge_12_11 AO22x1 A1 ge_12 A2 ge_11 B1 gt_12 B2 gt_12
gate gt_12_11 AO22x1 A1 ge_12 A2 gt_11 B1 gt_12 B2 gt_12
gate ge_10_9 AO22x1 A1 ge_10 A2 ge_9 B1 gt_10 B2 gt_10
gate gt_10_9 AO22x1 A1 ge_10 A2 gt_9 B1 gt_10 B2 gt_10
gate ge_8_7 AO22x1 A1 ge_8 A2 ge_7 B1 gt_8 B2 gt_8
gate gt_8_7 AO22x1 A1 ge_8 A2 gt_7 B1 gt_8 B2 gt_8
gate ge_6_5 AO22x1 A1 ge_6 A2 ge_5 B1 gt_6 B2 gt_6
gate gt_6_5 AO22x1 A1 ge_6 A2 gt_5 B1 gt_6 B2 gt_6
gate ge_4_3 AO22x1 A1 ge_4 A2 ge_3 B1 gt_4 B2 gt_4
gate gt_4_3 AO22x1 A1 ge_4 A2 gt_3 B1 gt_4 B2 gt_4
gate ge_2_1 AO22x1 A1 ge_2 A2 ge_1 B1 gt_2 B2 gt_2
gate gt_2_1 AO22x1 A1 ge_2 A2 gt_1 B1 gt_2 B2 gt_2

gate ge_14_11 AO22x1 A1 ge_14_13 A2 ge_12_11 B1 gt_14_13 B2 gt_14_13
gate gt_14_11 AO22x1 A1 ge_14_13 A2 gt_12_11 B1 gt_14_13 B2 gt_14_13
gate ge_10_7 AO22x1 A1 ge_10_9 A2 ge_8_7 B1 gt_10_9 B2 gt_10_9
gate gt_10_7 AO22x1 A1 ge_10_9 A2 gt_8_7 B1 gt_10_9 B2 gt_10_9
gate ge_6_3 AO22x1 A1 ge_6_5 A2 ge_4_3 B1 gt_6_5 B2 gt_6_5
gate gt_6_3 AO22x1 A1 ge_6_5 A2 gt_4_3 B1 gt_6_5 B2 gt_6_5
gate ge_2_0 AO22x1 A1 ge_2_1 A2 ge_0 B1 gt_2_1 B2 gt_2_1

gate ge_14_7 AO22x1 A1 ge_14_11 A2 ge_10_7 B1 gt_14_11 B2 gt_14_11
gate gt_14_7 AO22x1 A1 ge_14_11 A2 gt_10_7 B1 gt_14_11 B2 gt_14_11
gate ge_6_0 AO22x1 A1 ge_6_3 A2 ge_2_0 B1 gt_6_3 B2 gt_6_3

gate at_least AO22x1 A1 ge_14_7 A2 ge_6_0 B1 gt_14_7 B2 gt_14_7

# Covered when the window end was reached or the segment ends below its start
gate is_covered NAND2xp5 A ~s5_window_used B at_least
gate not_covered INVx1 A is_covered

# Code 3 for a covered segment that the early checks let through
signal code_zero = ~(s5_code[0] | s5_code[1] | s5_code[2])
signal code_1_a0 = s5_segment & ~code_zero & s5_code[1]
signal code_2_a0 = ~(s5_segment & ~code_zero) | s5_code[2]
gate covered_kept AO22x1 A1 is_covered A2 ~s5_segment B1 is_covered B2 code_zero
gate refused NOR2xp33 A ~s5_segment B code_zero
gate code_1 AO22x1 A1 code_1_a0 A2 code_1_a0 B1 covered_kept B2 covered_kept
gate code_2 AO22x1 A1 code_2_a0 A2 not_covered B1 code_2_a0 B2 refused
replace code_1_a0 code_1
replace code_2_a0 code_2

# A covered segment is cancelled, takes no update and reports no fixed page
gate cancel_cause NAND2xp5 A ~page_error B not_covered
replace page_error cancel_cause
gate placed_kept AO22x1 A1 s5_placed A2 not_covered B1 0 B2 0
replace s5_placed placed_kept

# A0 takes exception code 1 from refused alone, which the cancel of a
# covered segment now joins
gate exception_code_1 AO22x1 A1 s5_placed A2 is_covered B1 code_1_a0 B2 code_1_a0
replace code_1_a0 exception_code_1
