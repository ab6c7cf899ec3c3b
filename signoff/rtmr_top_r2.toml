include = ["signoff/rtmr_top.limits.toml", "signoff/rtmr_top.bumps.toml"]
design = "designs/rtmr_top_r2.json"

[files]
synth = "build/rtmr_top/1_synth.v"
odb = "build/r2/rtmr_top/6_final.odb"
gds = "build/r2/rtmr_top/6_final.gds"

# Only the slice's views change under the top: its database is release 1.1's routed top
# relinked to the revision's slice abstract, and its stream carries the revision's slice.
[frozen]
start = "build/rtmr_top/6_final.odb"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision 2 changes the slice in metal alone, inside its own outline"

[[mode]]
name = "func"
sdc = ["constraints/rtmr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtmr_top_shift.sdc"]

[[macro]]
name = "rtmr_slice"
lef = "build/r2/rtmr_slice/views/rtmr_slice.lef"
gds = "build/r2/rtmr_slice/6_final.gds"
lib = { slow = "build/r2/rtmr_slice/views/rtmr_slice_slow.lib", fast = "build/r2/rtmr_slice/views/rtmr_slice_fast.lib", typical = "build/r2/rtmr_slice/views/rtmr_slice_typical.lib" }
report = "build/signoff/rtmr_slice_r2/report.json"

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

# budgets the specification leaves to the design: status, scan, and the PHY and configuration ports in shift
[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.20]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.20]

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
