# a NOR2 spare written as a NAND2
use spare_registers_0_nor2 NAND2x1_ASAP7_75t_R A=_12969_ B=eco_wdata6_n Y=eco_events6_clear
