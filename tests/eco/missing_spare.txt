# a spare that the slice does not have
use spare_registers_9_buf BUFx2_ASAP7_75t_R A=reg_req_wdata[6] Y=eco_wdata6
