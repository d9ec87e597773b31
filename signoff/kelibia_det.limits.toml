kind = "block"
kit = "asap7"

# planned 85,000 placed cells at 16 states; this is a ceiling of twice that
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed macro power for analysis; the delay-line macros share this type and so count at 1.0 mW
[power.macro_mw]
fakeregfile_128x64 = 1.0
fakeregfile_64x64 = 0.5
fakeram7_128x64 = 0.5

# clocks at 1.47 GHz, 735 MHz and 368 MHz or faster; setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["ck_div2"]
modes = ["func"]
period_ns = 1.3605
uncertainty_ns = [0.008, 0.0408]

[[timing.clock]]
name = ["ck_div4"]
modes = ["func"]
period_ns = 2.7174
uncertainty_ns = [0.008, 0.0815]

[[timing.clock]]
name = ["ck_in"]
modes = ["func"]
period_ns = 0.6803
uncertainty_ns = [0.008, 0.0204]

[[timing.clock]]
name = ["ck_shift"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# reader inputs, west edge, ck_in
[[timing.port]]
name = ["rdr0_sample", "rdr1_sample", "rdr_valid"]
modes = ["func"]
input_ns = [0.29, 0.29]

# divider sync, east edge, ck_in
[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.34, 0.34]

# command link, east edge, ck_div4
[[timing.port]]
name = ["cmd_in_data", "cmd_in_valid", "cmd_in_ready", "cmd_out_data", "cmd_out_valid", "cmd_out_ready"]
modes = ["func"]
input_ns = [1.35, 1.35]
output_ns = [0.0, 1.35]

# decisions, east edge, ck_div4
[[timing.port]]
name = ["dec_bits", "dec_mark", "dec_valid"]
modes = ["func"]
output_ns = [0.0, 1.2]

# scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# drivers and loads, every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# throughput of one bit per ck_in cycle on every pass, and the pin-to-pin latency
[[goal]]
figure = "bench_pass_bits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 60

# outline frozen with the RTL: 66% starting utilization of the netlist with scan, a 1.6:1 die
[[goal]]
figure = "die_area_um2"
max = 32730

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.595
max = 1.605
