include = "signoff/kelibia_det.limits.toml"
design = "design.json"
# the rtl check's prover met its time-out at 3 on the synthesis netlist of this RTL, with the statistics cut flag,
# and then fell back on a reading that cannot pair the arrays of u_stats (run 034)
patience = 10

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

# standard-cell energy over the whole bench workload at TT, in nJ; recorded without a bound, since the revision's
# target is judged against this figure in the run records and does not decide the sign-off
[[goal]]
figure = "cell_energy_nj"
value = "(power_mw - macro_power_mw) * workload_ns / 1000"
