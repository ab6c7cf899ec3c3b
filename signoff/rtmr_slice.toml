include = "signoff/rtmr_slice.limits.toml"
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

# port budgets of the slice, from the worst of its eight placed contexts
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rx_data*"
input_ns = [0.0, 0.42]

[[timing.port]]
name = "tx_data*"
output_ns = [0.0, 0.47]

[[timing.port]]
name = "tx_rst_n"
input_ns = [0.0, 0.40]

[[timing.port]]
name = "reg_req_*"
input_ns = [0.0, 0.40]

[[timing.port]]
name = "comp_dec_*"
input_ns = [0.0, 0.40]

[[timing.port]]
name = "comp_rsp_*"
input_ns = [0.0, 0.40]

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

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.50]
