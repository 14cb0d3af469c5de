# escape off in spare cells on the routed database of release 2.0
# pin INSTANCE PIN NET moves the pin to NET; a net named here that does not exist is made

# write condition, from the packet head: a configuration packet at the head
pin spare_tracker_7_nor_1 A net115471
pin spare_tracker_7_nor_1 B _672663205823_
pin spare_tracker_7_nor_1 Y escape_off_write
pin spare_tracker_7_inverter_0 A escape_off_write
pin spare_tracker_7_inverter_0 Y escape_off_write_n

# bit 9 of the packet head, inverted beside the namespace table
pin spare_tracker_3_inverter_0 A _059712690419_
pin spare_tracker_3_inverter_0 Y escape_off_head_9_n

# register: next value held at 0 by core_reset, bit 9 on a configuration packet, the old value otherwise
pin spare_tracker_7_ao22_0 A1 escape_off_write
pin spare_tracker_7_ao22_0 A2 escape_off_head_9_n
pin spare_tracker_7_ao22_0 B1 escape_off_write_n
pin spare_tracker_7_ao22_0 B2 scan_chain_0_spare_tracker_7_flop_0
pin spare_tracker_7_ao22_0 Y escape_off_next_n
pin spare_tracker_7_nor_0 A net114455
pin spare_tracker_7_nor_0 B escape_off_next_n
pin spare_tracker_7_nor_0 Y escape_off_next
pin spare_tracker_7_flop_0 D escape_off_next

# escape enable, the register's inverted output, repeated to the unpacker
pin spare_tracker_7_buffer_0 A scan_chain_0_spare_tracker_7_flop_0
pin spare_tracker_7_buffer_0 Y escape_on_0
pin spare_accumulator_0_buffer_0 A escape_on_0
pin spare_accumulator_0_buffer_0 Y escape_on_1
pin spare_tracker_17_buffer_0 A escape_on_1
pin spare_tracker_17_buffer_0 Y escape_on_2

# first PI candidate: one term of its escape, ORed with escape off ahead of its inverter
pin spare_accumulator_2_inverter_0 A _875779315672_
pin spare_accumulator_2_inverter_0 Y escapes_0_term_n
pin spare_accumulator_2_nand_0 A escapes_0_term_n
pin spare_accumulator_2_nand_0 B escape_on_2
pin spare_accumulator_2_nand_0 Y escapes_0_term_gated
pin _892256262906_ A escapes_0_term_gated

# second PI candidate: one term of its escape, ANDed with the escape enable
pin spare_accumulator_5_nand_0 A _204132878325_
pin spare_accumulator_5_nand_0 B escape_on_2
pin spare_accumulator_5_nand_0 Y escapes_1_term_gated_n
pin spare_accumulator_5_inverter_0 A escapes_1_term_gated_n
pin spare_accumulator_5_inverter_0 Y escapes_1_term_gated
pin _012779367657_ B escapes_1_term_gated
