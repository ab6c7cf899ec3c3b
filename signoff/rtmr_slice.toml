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
