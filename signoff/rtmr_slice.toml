include = ["signoff/rtmr_slice.limits.toml", "signoff/rtmr_slice.feed.toml"]
design = "designs/rtmr_slice.json"

[files]
synth = "build/rtmr_slice/1_synth.v"
odb = "build/rtmr_slice/6_final.odb"
gds = "build/rtmr_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtmr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtmr_slice_shift.sdc"]

# the kit's register files carry placeholder clock and leakage power; the run-time copies drop it
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/lib/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "build/lib/fakeregfile_32x46.lib" }
model = ["rtl/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the two chains stitched after placement"

# port budgets of the slice, from the worst of its eight placed contexts; every input
# keeps 40 ps of hold outside the slice
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rx_data*"
input_ns = [0.04, 0.42]

[[timing.port]]
name = "tx_data*"
output_ns = [0.0, 0.47]

[[timing.port]]
name = "tx_rst_n"
input_ns = [0.04, 0.40]

[[timing.port]]
name = "reg_req_*"
input_ns = [0.04, 0.40]

[[timing.port]]
name = "comp_dec_*"
input_ns = [0.04, 0.40]

[[timing.port]]
name = "comp_rsp_*"
input_ns = [0.04, 0.40]

[[timing.port]]
name = "reg_rsp_*"
output_ns = [0.0, 0.50]

[[timing.port]]
name = "comp_req_*"
output_ns = [0.0, 0.50]

[[timing.port]]
name = "comp_err*"
output_ns = [0.0, 0.50]

[[timing.port]]
name = "comp_active"
output_ns = [0.0, 0.50]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.50]

# The specification sets the scan ports' budget, 2.0 ns each way in shift. In func the
# scan enable is held at 0, but the chain ends are still timed at 1 GHz, and there they
# keep the pair channel's budgets, which are the design's.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.04, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.04, 0.40]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.50]

# No slice register has fields in bits 7 or 11 to 31 of a write. Each of those bits
# ends on a spare buffer whose output is open.
[[allow]]
what = "unread_input"
names = ["reg_req_wdata[7]", "reg_req_wdata[11]", "reg_req_wdata[12]", "reg_req_wdata[13]", "reg_req_wdata[14]", "reg_req_wdata[15]", "reg_req_wdata[16]", "reg_req_wdata[17]", "reg_req_wdata[18]", "reg_req_wdata[19]", "reg_req_wdata[20]", "reg_req_wdata[21]", "reg_req_wdata[22]", "reg_req_wdata[23]", "reg_req_wdata[24]", "reg_req_wdata[25]", "reg_req_wdata[26]", "reg_req_wdata[27]", "reg_req_wdata[28]", "reg_req_wdata[29]", "reg_req_wdata[30]", "reg_req_wdata[31]"]
reason = "the slice registers use bits 6:0 and 10:8 of a write; the port is 32 bits wide like the register path, and each unused bit drives only a spare buffer for a later metal-only change"

# crossings between the receive and transmit clocks
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n"]
reason = "the PHY receive reset, combined with rst_n at the top, reaches only the reset synchronizers on both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_ctrl.write_gray", "u_eb_ctrl.released_gray"]
reason = "Gray-coded write and released pointers, each stepping one word at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_ctrl.restart_request", "u_eb_ctrl.acknowledge_rx", "u_eb_ctrl.blocked", "u_rx_align.rx_locked", "u_corr_log.rx_request", "u_corr_log.tx_acknowledge", "u_slice_regs.ctl_correct_en", "u_rx_reset_sync.stage2"]
reason = "levels: the restart request and acknowledge, the full buffer, the lock state, the log handshake's request and acknowledge, the correction enable, and the receive side's own reset, whose release ends the receive reset as the transmit side sees it"

[[crossing]]
scheme = "static"
from = ["u_slice_regs.confirm_count", "u_slice_regs.loss_limit"]
reason = "receive-side lock controls, which the specification allows to change only while the lane is disabled; they pass two flops before use"

[[crossing]]
scheme = "qualified"
from = ["u_corr_log.rx_record"]
reason = "the codeword record is held on the receive side from its request until the acknowledge returns, and is loaded on the transmit side by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_eb_ctrl.mark_valid", "u_eb_ctrl.mark_kind"]
reason = "marks are written with their buffer entry and read only at entries below the synchronized write pointer, where they no longer change"
