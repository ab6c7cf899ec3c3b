# Slice revision 2 on release 1.1's routed slice, mapped by hand onto the placed spares.
# Nets named r2_* are new; the others are release 1.1's nets.
#
#   use INSTANCE MASTER PIN=NET ...   a spare cell and the net of each signal pin it uses;
#                                     pins not named stay on their tie or clock net
#   move INSTANCE PIN NET             a pin of a release 1.1 cell moves to another net
#   scan INSTANCE AFTER               a new flop joins the chain of AFTER, behind it: it takes
#                                     over the next flop's scan input net, passes its QN on to
#                                     that input, and takes the next flop's scan enable net
#
# access_wdata[6]: the port's buffer, then the register, QN = ~wdata[6]
use spare_registers_0_buf BUFx2_ASAP7_75t_R A=reg_req_wdata[6] Y=r2_wdata6
use spare_registers_0_flop_tx SDFHx1_ASAP7_75t_R D=r2_wdata6 QN=r2_wdata6_n

# running_last <= tx_rst_n & running, QN = ~running_last; net1359 is tx_rst_n from the
# buffer beside the cluster, since a branch on net1360 slowed the reset to a clock gate
# enable by 12 ps
use spare_buffer_read_0_mux2 AO22x1_ASAP7_75t_R A1=net1359 A2=running Y=r2_running_last_next
use spare_buffer_read_0_flop_tx SDFHx1_ASAP7_75t_R D=r2_running_last_next QN=r2_running_last_n

# run_lost = running_last & ~running
use spare_buffer_read_0_nor2 NOR2x1_ASAP7_75t_R A=r2_running_last_n B=running Y=r2_run_lost

# clear = write & (addr == EVENTS) & wdata[6]; _12969_ is ~(write & (addr == EVENTS))
use spare_registers_0_nor2 NOR2x1_ASAP7_75t_R A=_12969_ B=r2_wdata6_n Y=r2_events6_clear

# hold = events[6] & ~clear, from the AOI21 with A2 high
use spare_registers_0_aoi21 AOI21x1_ASAP7_75t_R A1=r2_events6_clear A2=spare_registers_0_high B=r2_events6_n Y=r2_events6_hold

# events[6] <= tx_rst_n & (run_lost | hold); net1358 is tx_rst_n, QN = ~events[6]
use spare_registers_0_mux2 AO22x1_ASAP7_75t_R A1=net1358 A2=r2_run_lost B1=net1358 B2=r2_events6_hold Y=r2_events6_next
use spare_log_2_flop_tx SDFHx1_ASAP7_75t_R D=r2_events6_next QN=r2_events6_n

# read data bit 6: events[6] & (addr == EVENTS), ORed into one input of the OR that the
# read enable _12997_ gates
# The cluster's NAND2 output has no pin access free of the wiring over it; its OAI21 with
# A2 low is the same NAND.
use spare_registers_0_oai21 OAI21x1_ASAP7_75t_R A1=_12948_ B=_12968_ Y=r2_events_select_n
use spare_log_2_nor2 NOR2x1_ASAP7_75t_R A=r2_events6_n B=r2_events_select_n Y=r2_events6_read
use spare_registers_1_mux2 AO22x1_ASAP7_75t_R A1=r2_events6_read A2=spare_registers_1_high B1=_13083_ B2=spare_registers_1_high Y=r2_rdata6_term
move _30892_ A2 r2_rdata6_term

# ID 0x534C0002: the address-0 term _13171_ & ~addr[3] (_12861_) leaves bit 0 for bit 1
use spare_log_2_mux2 AO22x1_ASAP7_75t_R A1=_13171_ A2=_12861_ B1=_13160_ B2=spare_log_2_high Y=r2_rdata1_term
move _30974_ A2 r2_rdata1_term
move _30986_ A2 spare_registers_0_low

# The three flops join the transmit chain where a hold buffer feeds the next flop's scan
# input on a net of its own, so the only chain nets that change are short ones.
scan spare_registers_0_flop_tx u_slice_regs.u_count_codewords.value[16]$_SDFF_PP0_
scan spare_log_2_flop_tx u_corr_log.entries[410]$_DFF_P_
scan spare_buffer_read_0_flop_tx u_slice_regs.u_count_skp_deleted.value[7]$_SDFF_PP0_
