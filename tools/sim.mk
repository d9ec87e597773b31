SIMULATOR := $(shell command -v poppy)

# every bench run in the four-state simulator; a run passes only on its BENCH PASS line and exit 0
# the clock node check reaches inside the design, so only this RTL simulation takes it, not the sign-off bench
simulate = $(SIMULATOR) sim -f rtl/files.f -f rtl/models.f tb/models/ICGx2_ASAP7_75t_L.sv tb/kelibia_det_tb.sv \
	tb/kd_clock_check.sv --top kelibia_det_tb
