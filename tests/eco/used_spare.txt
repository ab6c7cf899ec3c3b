# the same spare taken twice
use spare_registers_0_buf BUFx2_ASAP7_75t_R A=reg_req_wdata[6] Y=eco_wdata6
use spare_registers_0_buf BUFx2_ASAP7_75t_R A=eco_wdata6 Y=eco_wdata6_late
