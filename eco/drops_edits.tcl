# Release 1.2.1 gate edits: the drop rule of the command queue, DROPS and
# metal revision 1, on placed spares of the 1.2 final database
#
# Spares used
#   spare_g24: 7 DFFHQNx1 and its ICGx1 (kept_block, kept_window,
#              block_seen), 2 OR2x2, 4 NOR2x1, 4 NAND2x1, 2 AND2x2, 1 OAI21x1,
#              1 AOI21x1, 1 AOI22x1, 2 AO22x1, 1 XNOR2x1, 1 BUFx2
#   spare_g25: 4 DFFHQNx1 and its ICGx1 (drops), 4 INVx2, 1 INVx4, 2 OR2x2,
#              1 XNOR2x1, 2 XOR2x1, 2 AND2x2, 4 NAND2x1, 1 AOI21x1, 1 NOR2x1,
#              2 AO22x1, 2 AOI22x1
#   spare_revision_tie_0 (TIEHIx1)
#
# Existing nets that gain or lose a pin
#   u_ingress/_1266_        take & sample_first, the first beat of a block
#   u_ingress/_1259_        sample_first, beat_count == 0
#   u_ingress/_1116_        ~queue_push
#   u_ingress/_1263_        ~(head_config & head_valid & ~stall & opcode 4 to 7)
#   u_ingress/reset         the ingress reset register
#   u_ingress/_1107_        opcode[1:0] != 0, loses the three loads that form queued
#   u_ingress/command[52]   opcode == READ_REG
#   u_ingress/_0665_        head[2:0] == 7
#   u_ingress/head[3]
#   u_ingress/command[0-3]  the queue entries' value bits, now driven by spares
#   u_ingress/metal_revision[0]
#   spare_g24_tielo0_net, spare_g24_tielo1_net, spare_g25_tielo0_net,
#   spare_g25_tielo1_net
#
# Names are the database's, so a bracket keeps its backslash (in braces).
# The flops hold some bits inverted so that their QN outputs feed the next
# gate directly: kept_block all three, kept_window bit 0 and drops all four.
# block_seen is held true.

# window step and enable
new_net eco_block_start_reset
new_net eco_window_step
new_net eco_window_enable
move_pin spare_g24_or2x2_0 A u_ingress/_1266_
move_pin spare_g24_or2x2_0 B u_ingress/reset
move_pin spare_g24_or2x2_0 Y eco_block_start_reset
move_pin spare_g24_nor2x1_0 A u_ingress/_1266_
move_pin spare_g24_nor2x1_0 B u_ingress/reset
move_pin spare_g24_nor2x1_0 Y eco_window_step
move_pin spare_g24_nand2x1_0 A eco_window_step
move_pin spare_g24_nand2x1_0 B u_ingress/_1116_
move_pin spare_g24_nand2x1_0 Y eco_window_enable
move_pin spare_g24_gate ENA eco_window_enable

# buffered window step
# The gate's enable follows the transform's take late in the cycle, so the
# step that feeds it drives only the enable and a buffer, which carries it to
# the count bits.
new_net eco_window_step_buffered
move_pin spare_g24_bufx2_0 A eco_window_step
move_pin spare_g24_bufx2_0 Y eco_window_step_buffered

# window load
# The block count loads into the window only once a block has been seen
# since reset, so the first block's window starts at zero. The XNOR of the
# start-or-reset term with reset is block_start & ~reset, inverted.
new_net eco_window_load_n
new_net eco_window_load
new_net eco_block_seen_n
move_pin spare_g24_xnor2x1_0 A eco_block_start_reset
move_pin spare_g24_xnor2x1_0 B u_ingress/reset
move_pin spare_g24_xnor2x1_0 Y eco_window_load_n
move_pin spare_g24_nor2x1_1 A eco_window_load_n
move_pin spare_g24_nor2x1_1 B eco_block_seen_n
move_pin spare_g24_nor2x1_1 Y eco_window_load

# block seen since reset
new_net eco_block_seen_next
move_pin spare_g24_aoi21x1_0 A1 eco_block_seen_n
move_pin spare_g24_aoi21x1_0 A2 eco_window_step_buffered
move_pin spare_g24_aoi21x1_0 B u_ingress/reset
move_pin spare_g24_aoi21x1_0 Y eco_block_seen_next
move_pin spare_g24_dffhqnx1_6 D eco_block_seen_next
move_pin spare_g24_dffhqnx1_6 QN eco_block_seen_n

# block count, bit 0 (held inverted)
new_net eco_block_next_n0
new_net eco_block_0
new_net eco_block_1
new_net eco_block_2
move_pin spare_g24_or2x2_1 A eco_block_start_reset
move_pin spare_g24_or2x2_1 B eco_block_2
move_pin spare_g24_or2x2_1 Y eco_block_next_n0
move_pin spare_g24_dffhqnx1_0 D eco_block_next_n0
move_pin spare_g24_dffhqnx1_0 QN eco_block_0

# block count, bit 1 (held inverted)
new_net eco_block_next_n1
move_pin spare_g24_nand2x1_1 A eco_window_step_buffered
move_pin spare_g24_nand2x1_1 B eco_block_0
move_pin spare_g24_nand2x1_1 Y eco_block_next_n1
move_pin spare_g24_dffhqnx1_1 D eco_block_next_n1
move_pin spare_g24_dffhqnx1_1 QN eco_block_1

# block count, bit 2 (held inverted)
new_net eco_block_next_n2
move_pin spare_g24_oai21x1_0 A1 eco_block_1
move_pin spare_g24_oai21x1_0 A2 eco_block_2
move_pin spare_g24_oai21x1_0 B eco_window_step_buffered
move_pin spare_g24_oai21x1_0 Y eco_block_next_n2
move_pin spare_g24_dffhqnx1_2 D eco_block_next_n2
move_pin spare_g24_dffhqnx1_2 QN eco_block_2

# window count, bit 0 (held inverted)
new_net eco_window_next_n0
new_net eco_window_0
new_net eco_window_n1
new_net eco_window_n2
move_pin spare_g24_aoi22x1_0 A1 eco_window_load
move_pin spare_g24_aoi22x1_0 A2 eco_block_0
move_pin spare_g24_aoi22x1_0 B1 eco_window_step_buffered
move_pin spare_g24_aoi22x1_0 B2 eco_window_n2
move_pin spare_g24_aoi22x1_0 Y eco_window_next_n0
move_pin spare_g24_dffhqnx1_3 D eco_window_next_n0
move_pin spare_g24_dffhqnx1_3 QN eco_window_0

# window count, bit 1
new_net eco_window_next_1
move_pin spare_g24_ao22x1_0 A1 eco_window_load
move_pin spare_g24_ao22x1_0 A2 eco_block_1
move_pin spare_g24_ao22x1_0 B1 eco_window_step_buffered
move_pin spare_g24_ao22x1_0 B2 eco_window_0
move_pin spare_g24_ao22x1_0 Y eco_window_next_1
move_pin spare_g24_dffhqnx1_4 D eco_window_next_1
move_pin spare_g24_dffhqnx1_4 QN eco_window_n1

# window count, bit 2
new_net eco_window_upper
new_net eco_window_next_2
move_pin spare_g24_nand2x1_2 A eco_window_n1
move_pin spare_g24_nand2x1_2 B eco_window_n2
move_pin spare_g24_nand2x1_2 Y eco_window_upper
move_pin spare_g24_ao22x1_1 A1 eco_window_load
move_pin spare_g24_ao22x1_1 A2 eco_block_2
move_pin spare_g24_ao22x1_1 B1 eco_window_step_buffered
move_pin spare_g24_ao22x1_1 B2 eco_window_upper
move_pin spare_g24_ao22x1_1 Y eco_window_next_2
move_pin spare_g24_dffhqnx1_5 D eco_window_next_2
move_pin spare_g24_dffhqnx1_5 QN eco_window_n2

# drop decision
new_net eco_window_high_inside
new_net eco_drop_opcode
new_net eco_drop_window_n
new_net eco_queued_opcode
new_net eco_drop
move_pin spare_g24_nor2x1_2 A eco_window_n2
move_pin spare_g24_nor2x1_2 B u_ingress/_1259_
move_pin spare_g24_nor2x1_2 Y eco_window_high_inside
move_pin spare_g24_and2x2_0 A u_ingress/_1107_
move_pin spare_g24_and2x2_0 B eco_window_high_inside
move_pin spare_g24_and2x2_0 Y eco_drop_opcode
move_pin spare_g24_nand2x1_3 A eco_drop_opcode
move_pin spare_g24_nand2x1_3 B eco_window_n1
move_pin spare_g24_nand2x1_3 Y eco_drop_window_n
move_pin spare_g24_nor2x1_3 A u_ingress/_1263_
move_pin spare_g24_nor2x1_3 B eco_drop_window_n
move_pin spare_g24_nor2x1_3 Y eco_drop

# queued cut
move_pin spare_g24_and2x2_1 A u_ingress/_1107_
move_pin spare_g24_and2x2_1 B eco_drop_window_n
move_pin spare_g24_and2x2_1 Y eco_queued_opcode
move_pin u_ingress/_2386_ B eco_queued_opcode
move_pin u_ingress/_2409_ B eco_queued_opcode
move_pin u_ingress/_2420_ B eco_queued_opcode

# drop count enable
new_net eco_reset_n
new_net eco_drops_0
new_net eco_drops_1
new_net eco_drops_2
new_net eco_drops_3
new_net eco_drops_low_3
new_net eco_drops_not_full
new_net eco_drops_enable_n
new_net eco_drops_enable
move_pin spare_g25_invx2_0 A u_ingress/reset
move_pin spare_g25_invx2_0 Y eco_reset_n
move_pin spare_g25_nand2x1_2 A eco_drops_low_3
move_pin spare_g25_nand2x1_2 B eco_drops_3
move_pin spare_g25_nand2x1_2 Y eco_drops_not_full
move_pin spare_g25_aoi21x1_0 A1 eco_drop
move_pin spare_g25_aoi21x1_0 A2 eco_drops_not_full
move_pin spare_g25_aoi21x1_0 B u_ingress/reset
move_pin spare_g25_aoi21x1_0 Y eco_drops_enable_n
move_pin spare_g25_invx2_1 A eco_drops_enable_n
move_pin spare_g25_invx2_1 Y eco_drops_enable
move_pin spare_g25_gate ENA eco_drops_enable

# drop count, bit 0 (held inverted)
new_net eco_drops_next_n0
move_pin spare_g25_or2x2_0 A u_ingress/reset
move_pin spare_g25_or2x2_0 B eco_drops_0
move_pin spare_g25_or2x2_0 Y eco_drops_next_n0
move_pin spare_g25_dffhqnx1_0 D eco_drops_next_n0
move_pin spare_g25_dffhqnx1_0 QN eco_drops_0

# drop count, bit 1 (held inverted)
new_net eco_drops_same_1
new_net eco_drops_next_n1
move_pin spare_g25_xnor2x1_0 A eco_drops_1
move_pin spare_g25_xnor2x1_0 B eco_drops_0
move_pin spare_g25_xnor2x1_0 Y eco_drops_same_1
move_pin spare_g25_or2x2_1 A u_ingress/reset
move_pin spare_g25_or2x2_1 B eco_drops_same_1
move_pin spare_g25_or2x2_1 Y eco_drops_next_n1
move_pin spare_g25_dffhqnx1_1 D eco_drops_next_n1
move_pin spare_g25_dffhqnx1_1 QN eco_drops_1

# drop count, bit 2 (held inverted)
new_net eco_drops_low_2
new_net eco_drops_toggle_2
new_net eco_drops_next_n2
move_pin spare_g25_and2x2_0 A eco_drops_0
move_pin spare_g25_and2x2_0 B eco_drops_1
move_pin spare_g25_and2x2_0 Y eco_drops_low_2
move_pin spare_g25_xor2x1_0 A eco_drops_2
move_pin spare_g25_xor2x1_0 B eco_drops_low_2
move_pin spare_g25_xor2x1_0 Y eco_drops_toggle_2
move_pin spare_g25_nand2x1_0 A eco_reset_n
move_pin spare_g25_nand2x1_0 B eco_drops_toggle_2
move_pin spare_g25_nand2x1_0 Y eco_drops_next_n2
move_pin spare_g25_dffhqnx1_2 D eco_drops_next_n2
move_pin spare_g25_dffhqnx1_2 QN eco_drops_2

# drop count, bit 3 (held inverted)
new_net eco_drops_toggle_3
new_net eco_drops_next_n3
move_pin spare_g25_and2x2_1 A eco_drops_low_2
move_pin spare_g25_and2x2_1 B eco_drops_2
move_pin spare_g25_and2x2_1 Y eco_drops_low_3
move_pin spare_g25_xor2x1_1 A eco_drops_3
move_pin spare_g25_xor2x1_1 B eco_drops_low_3
move_pin spare_g25_xor2x1_1 Y eco_drops_toggle_3
move_pin spare_g25_nand2x1_1 A eco_reset_n
move_pin spare_g25_nand2x1_1 B eco_drops_toggle_3
move_pin spare_g25_nand2x1_1 Y eco_drops_next_n3
move_pin spare_g25_dffhqnx1_3 D eco_drops_next_n3
move_pin spare_g25_dffhqnx1_3 QN eco_drops_3

# DROPS select, READ_REG address 7
new_net eco_read_low7_n
new_net eco_read_drops
new_net eco_read_drops_n
move_pin spare_g25_nand2x1_3 A {u_ingress/command\[52\]}
move_pin spare_g25_nand2x1_3 B u_ingress/_0665_
move_pin spare_g25_nand2x1_3 Y eco_read_low7_n
move_pin spare_g25_nor2x1_0 A {u_ingress/head\[3\]}
move_pin spare_g25_nor2x1_0 B eco_read_low7_n
move_pin spare_g25_nor2x1_0 Y eco_read_drops
move_pin spare_g25_invx4_0 A eco_read_drops
move_pin spare_g25_invx4_0 Y eco_read_drops_n

# readback value, bit 0
new_net eco_value_0
move_pin u_ingress/_1985_ Y eco_value_0
move_pin spare_g25_ao22x1_0 A1 eco_value_0
move_pin spare_g25_ao22x1_0 A2 eco_read_drops_n
move_pin spare_g25_ao22x1_0 B1 eco_read_drops
move_pin spare_g25_ao22x1_0 B2 eco_drops_0
move_pin spare_g25_ao22x1_0 Y {u_ingress/command\[0\]}

# readback value, bit 1
new_net eco_value_1
move_pin u_ingress/_1977_ Y eco_value_1
move_pin spare_g25_ao22x1_1 A1 eco_value_1
move_pin spare_g25_ao22x1_1 A2 eco_read_drops_n
move_pin spare_g25_ao22x1_1 B1 eco_read_drops
move_pin spare_g25_ao22x1_1 B2 eco_drops_1
move_pin spare_g25_ao22x1_1 Y {u_ingress/command\[1\]}

# readback value, bit 2
new_net eco_value_2
new_net eco_value_select_n2
move_pin u_ingress/_1971_ Y eco_value_2
move_pin spare_g25_aoi22x1_0 A1 eco_read_drops
move_pin spare_g25_aoi22x1_0 A2 eco_drops_2
move_pin spare_g25_aoi22x1_0 B1 eco_value_2
move_pin spare_g25_aoi22x1_0 B2 eco_read_drops_n
move_pin spare_g25_aoi22x1_0 Y eco_value_select_n2
move_pin spare_g25_invx2_2 A eco_value_select_n2
move_pin spare_g25_invx2_2 Y {u_ingress/command\[2\]}

# readback value, bit 3
new_net eco_value_3
new_net eco_value_select_n3
move_pin u_ingress/_1966_ Y eco_value_3
move_pin spare_g25_aoi22x1_1 A1 eco_read_drops
move_pin spare_g25_aoi22x1_1 A2 eco_drops_3
move_pin spare_g25_aoi22x1_1 B1 eco_value_3
move_pin spare_g25_aoi22x1_1 B2 eco_read_drops_n
move_pin spare_g25_aoi22x1_1 Y eco_value_select_n3
move_pin spare_g25_invx2_3 A eco_value_select_n3
move_pin spare_g25_invx2_3 Y {u_ingress/command\[3\]}

# metal revision bit 0
open_pin {u_ingress/g_metal_revision\[0\].g_low.u_tie} L
move_pin spare_revision_tie_0 H {u_ingress/metal_revision\[0\]}
