include = "signoff/kelibia_det.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/kelibia_det/results/1_synth.v"
def = "build/kelibia_det/results/6_final.def"
gds = "build/kelibia_det/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after placement; scan_out is driven only through the stitched chains"

[[crossing]]
scheme = "reset"
from = ["rst_ck_in_n", "rst_ck_div2_n", "rst_ck_div4_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and feeds only its two-register synchronizer in u_clocks"

[[crossing]]
scheme = "reset"
from = ["rst_ck_in_n", "rst_ck_div2_n", "rst_ck_div4_n"]
modes = ["shift"]
reason = "the reset pins stay asynchronous to ck_shift in shift mode and feed the same two-register synchronizers, which have no scan bypass"
