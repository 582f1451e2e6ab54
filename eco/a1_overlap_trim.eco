# Overlap trim of ddp_slice in spare gates
#
# Read by scripts/a1_logic.py --patch. A line is one of
#   signal NAME = EXPRESSION          a value over A1 nets (& | ^ ~)
#   gate NAME TYPE PIN SOURCE ...     a spare gate
#   replace SIGNAL SOURCE [INVERSE]   loads of the A0 nets carrying SIGNAL take SOURCE
#   move SIGNAL SOURCE [INVERSE]      every such load takes SOURCE, unchecked
#   connect REGISTER PIN SOURCE       an A0 register pin takes SOURCE
#   flop REGISTER D SOURCE            a new register on a spare flop
# A SOURCE is a gate, an A1 net or signal (found on an A0 net by its levels),
# ~ of one of them, or 0. The QN of a new register is ~REGISTER. A replace
# moves only the loads whose move puts points right and breaks none, in
# both stimuli. A move is for a change that puts points right only together
# with a later one, and the final check and the proof cover it.

# Take below out of the overlap code. Until in_order follows, this turns
# some overlaps into code 4, so it cannot be checked on its own.
move u_merge.below 0

# Merge in order from at or below rcv_nxt
gate in_order NAND2xp5 A ~u_merge.at_rcv_nxt B ~u_merge.below
gate out_of_order INVx1 A in_order
replace u_merge.at_rcv_nxt in_order out_of_order

# The top bit of list_out follows in_order as well. A0 dropped its rcv_nxt
# term when at_rcv_nxt, which holds rcv_nxt[15] low.
gate list_top_hold AO22x1 A1 ~u_merge.rcv_nxt[15] A2 ~u_merge.rcv_nxt[15] B1 in_order B2 in_order
replace ~u_merge.rcv_nxt[15] list_top_hold

# First placed byte: rcv_nxt below it, else seg_first
gate rcv_n_1 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[1] B1 ~u_merge.select_recent B2 ~u_merge.other_list[1]
gate rcv_n_2 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[2] B1 ~u_merge.select_recent B2 ~u_merge.other_list[2]
gate rcv_n_3 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[3] B1 ~u_merge.select_recent B2 ~u_merge.other_list[3]
gate rcv_n_4 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[4] B1 ~u_merge.select_recent B2 ~u_merge.other_list[4]
gate rcv_n_6 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[6] B1 ~u_merge.select_recent B2 ~u_merge.other_list[6]
gate rcv_n_7 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[7] B1 ~u_merge.select_recent B2 ~u_merge.other_list[7]
gate rcv_n_8 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[8] B1 ~u_merge.select_recent B2 ~u_merge.other_list[8]
gate rcv_n_13 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[13] B1 ~u_merge.select_recent B2 ~u_merge.other_list[13]
gate rcv_n_14 AO22x1 A1 u_merge.select_recent A2 ~u_merge.recent_list[14] B1 ~u_merge.select_recent B2 ~u_merge.other_list[14]

gate start_n_0 AO22x1 A1 u_merge.below A2 ~u_merge.rcv_nxt[0] B1 ~u_merge.below B2 ~u_merge.seg_first[0]
gate start_n_1 AO22x1 A1 u_merge.below A2 rcv_n_1 B1 ~u_merge.below B2 ~u_merge.seg_first[1]
gate start_n_2 AO22x1 A1 u_merge.below A2 rcv_n_2 B1 ~u_merge.below B2 ~u_merge.seg_first[2]
gate start_n_3 AO22x1 A1 u_merge.below A2 rcv_n_3 B1 ~u_merge.below B2 ~u_merge.seg_first[3]
gate start_n_4 AO22x1 A1 u_merge.below A2 rcv_n_4 B1 ~u_merge.below B2 ~u_merge.seg_first[4]
gate start_n_5 AO22x1 A1 u_merge.below A2 ~u_merge.rcv_nxt[5] B1 ~u_merge.below B2 ~u_merge.seg_first[5]
gate start_n_6 AO22x1 A1 u_merge.below A2 rcv_n_6 B1 ~u_merge.below B2 ~u_merge.seg_first[6]
gate start_n_7 AO22x1 A1 u_merge.below A2 rcv_n_7 B1 ~u_merge.below B2 ~u_merge.seg_first[7]
gate start_n_8 AO22x1 A1 u_merge.below A2 rcv_n_8 B1 ~u_merge.below B2 ~u_merge.seg_first[8]
gate start_n_9 AO22x1 A1 u_merge.below A2 ~u_merge.rcv_nxt[9] B1 ~u_merge.below B2 ~u_merge.seg_first[9]
gate start_n_10 AO22x1 A1 u_merge.below A2 ~u_merge.rcv_nxt[10] B1 ~u_merge.below B2 ~u_merge.seg_first[10]
gate start_n_11 AO22x1 A1 u_merge.below A2 ~u_merge.rcv_nxt[11] B1 ~u_merge.below B2 ~u_merge.seg_first[11]
gate start_n_12 AO22x1 A1 u_merge.below A2 ~u_merge.rcv_nxt[12] B1 ~u_merge.below B2 ~u_merge.seg_first[12]
gate start_n_13 AO22x1 A1 u_merge.below A2 rcv_n_13 B1 ~u_merge.below B2 ~u_merge.seg_first[13]
gate start_n_14 AO22x1 A1 u_merge.below A2 rcv_n_14 B1 ~u_merge.below B2 ~u_merge.seg_first[14]

gate start_0 INVx1 A start_n_0
gate start_1 INVx1 A start_n_1
gate start_2 INVx1 A start_n_2
gate start_3 INVx1 A start_n_3
gate start_4 INVx1 A start_n_4
gate start_5 INVx1 A start_n_5
gate start_6 INVx1 A start_n_6
gate start_7 INVx1 A start_n_7
gate start_8 INVx1 A start_n_8
gate start_9 INVx1 A start_n_9
gate start_10 INVx1 A start_n_10
gate start_11 INVx1 A start_n_11
gate start_12 INVx1 A start_n_12
gate start_13 INVx1 A start_n_13
gate start_14 INVx1 A start_n_14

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

# Commands count from the first placed byte
gate final_0 XOR2xp5 A s4_last[12] B start_12
gate borrow NOR2xp33 A s4_last[12] B start_n_12
gate final_high XOR2xp5 A s4_last[13] B start_13
gate final_1 XOR2xp5 A final_high B borrow
connect s5_final[0] D final_0
connect s5_final[1] D final_1

# Window end reached by rcv_nxt
flop s5_window_used D u_merge.rcv_nxt[15]

# s4_last at or above s5_first, carried up from bit 0
gate at_least_1 NAND2xp5 A ~s4_last[0] B s5_first[0]
gate either_1 NAND2xp5 A ~s4_last[1] B s5_first[1]
gate either_2 NAND2xp5 A ~s4_last[2] B s5_first[2]
gate either_3 NAND2xp5 A ~s4_last[3] B s5_first[3]
gate either_4 NAND2xp5 A ~s4_last[4] B s5_first[4]
gate either_5 NAND2xp5 A ~s4_last[5] B s5_first[5]
gate either_6 NAND2xp5 A ~s4_last[6] B s5_first[6]
gate either_7 NAND2xp5 A ~s4_last[7] B s5_first[7]
gate either_8 NAND2xp5 A ~s4_last[8] B s5_first[8]
gate either_9 NAND2xp5 A ~s4_last[9] B s5_first[9]
gate either_10 NAND2xp5 A ~s4_last[10] B s5_first[10]
gate either_11 NAND2xp5 A ~s4_last[11] B s5_first[11]
gate either_12 NAND2xp5 A ~s4_last[12] B s5_first[12]
gate either_13 NAND2xp5 A ~s4_last[13] B s5_first[13]
gate either_14 NAND2xp5 A ~s4_last[14] B s5_first[14]
gate at_least_2 AO22x1 A1 s4_last[1] A2 ~s5_first[1] B1 at_least_1 B2 either_1
gate at_least_3 AO22x1 A1 s4_last[2] A2 ~s5_first[2] B1 at_least_2 B2 either_2
gate at_least_4 AO22x1 A1 s4_last[3] A2 ~s5_first[3] B1 at_least_3 B2 either_3
gate at_least_5 AO22x1 A1 s4_last[4] A2 ~s5_first[4] B1 at_least_4 B2 either_4
gate at_least_6 AO22x1 A1 s4_last[5] A2 ~s5_first[5] B1 at_least_5 B2 either_5
gate at_least_7 AO22x1 A1 s4_last[6] A2 ~s5_first[6] B1 at_least_6 B2 either_6
gate at_least_8 AO22x1 A1 s4_last[7] A2 ~s5_first[7] B1 at_least_7 B2 either_7
gate at_least_9 AO22x1 A1 s4_last[8] A2 ~s5_first[8] B1 at_least_8 B2 either_8
gate at_least_10 AO22x1 A1 s4_last[9] A2 ~s5_first[9] B1 at_least_9 B2 either_9
gate at_least_11 AO22x1 A1 s4_last[10] A2 ~s5_first[10] B1 at_least_10 B2 either_10
gate at_least_12 AO22x1 A1 s4_last[11] A2 ~s5_first[11] B1 at_least_11 B2 either_11
gate at_least_13 AO22x1 A1 s4_last[12] A2 ~s5_first[12] B1 at_least_12 B2 either_12
gate at_least_14 AO22x1 A1 s4_last[13] A2 ~s5_first[13] B1 at_least_13 B2 either_13
gate at_least_15 AO22x1 A1 s4_last[14] A2 ~s5_first[14] B1 at_least_14 B2 either_14

# Covered when the window end was reached or the segment ends below its start
gate is_covered NAND2xp5 A ~s5_window_used B at_least_15
gate not_covered INVx1 A is_covered

# Code 3 for a covered segment that the early checks let through
signal code_zero = ~(s5_code[0] | s5_code[1] | s5_code[2])
signal code_1_a0 = s5_segment & ~code_zero & s5_code[1]
signal code_2_a0 = ~(s5_segment & ~code_zero) | s5_code[2]
gate covered_kept AO22x1 A1 is_covered A2 ~s5_segment B1 is_covered B2 code_zero
gate code_1 AO22x1 A1 code_1_a0 A2 code_1_a0 B1 covered_kept B2 covered_kept
gate code_2 NOR2xp33 A ~code_2_a0 B covered_kept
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
