include = ["signoff/rtmr_top.limits.toml", "signoff/rtmr_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/rtmr_top/1_synth.v"
odb = "build/rtmr_top/6_final.odb"
gds = "build/rtmr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtmr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtmr_top_shift.sdc"]

[[macro]]
name = "rtmr_slice"
lef = "build/rtmr_slice/views/rtmr_slice.lef"
gds = "build/rtmr_slice/6_final.gds"
lib = { slow = "build/rtmr_slice/views/rtmr_slice_slow.lib", fast = "build/rtmr_slice/views/rtmr_slice_fast.lib", typical = "build/rtmr_slice/views/rtmr_slice_typical.lib" }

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
hold = { scan_en = 0, "rtmr_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the twelve chains stitched after placement; the transmit chains then reach each slice's scan_in[1] through the top's flops, and a slice reads scan_in only while scan_en is high"

# the specification's status budget, which the locked limits leave out
[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.50]

# The specification sets the scan ports' budget, 2.0 ns each way in shift. In func the
# scan enable is held at 0, but the chain ends are still timed at 1 GHz, and there they
# keep 200 ps each way, which is the design's.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.20]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.20]

# the design's budgets for the PHY and configuration ports in shift, as in func
[[timing.port]]
name = "a_rx_data_*"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "b_rx_data_*"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "a_tx_data_*"
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "b_tx_data_*"
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# resets into the clock domains
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_tx_reset_sync.stage1", "u_tx_reset_sync.stage2"]
reason = "rst_n is released into the transmit clock through one reset synchronizer at the top"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n", "a_rx_rst_n_*", "b_rx_rst_n_*"]
to = ["u_slice_*.rx_rst_n"]
reason = "rst_n AND the PHY receive reset, combined asynchronously, is each slice's receive reset pin; inside the hardened slice it reaches only reset synchronizers on both clocks, which the slice's own crossings check proves"
