include = "signoff/kelibia_det.limits.toml"
name = "kelibia_det-eco"
design = "$eco/design.json"
# a prover call of the rtl check's first reading of the patched RTL takes about 13 minutes and is stopped at 9.5
# minutes at patience 3, after which the check falls back on a reading that cannot pair the u_stats arrays
patience = 10

[vars]
eco = "build/eco"
start = "build/kelibia_det/results"

[files]
synth = "$eco/synth/1_synth.v"
def = "$eco/kelibia_det/results/6_final.def"
gds = "$eco/kelibia_det/results/6_final.gds"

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

# the layout of release 1.1 outside the change
[frozen]
start = "$start/6_final.def"
keep = ["ports", "outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["u_command.stats_cut*"]
reason = "the stats_cut register is a new sink of the ck_div4 clock leaf that clocks the statistics request register"

# the change is 26 gates and one register, and its script routes again the 52 nets whose pins it changes; the router
# may move up to two neighbours of each
[[goal]]
figure = "cells_added"
max = 27

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 156
