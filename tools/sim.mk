SIMULATOR := $(shell command -v poppy)

# every bench run in the four-state simulator; a run passes only on its BENCH PASS line and exit 0
# the clock node check reaches inside the design, so only this RTL simulation takes it, not the sign-off bench
simulate = $(SIMULATOR) sim -f rtl/files.f -f rtl/models.f tb/models/ICGx2_ASAP7_75t_L.sv tb/kelibia_det_tb.sv \
	tb/kd_clock_check.sv --top kelibia_det_tb

# the runs written for the design at 8 states, which make sim takes after the runs of the sign-off bench
SMALL_RUNS = div_sync

.PHONY: sim-states8

sim-states8:
	mkdir -p $(BUILD)/sim/states8
	@failed=0; for run in $(SMALL_RUNS); do \
		$(simulate) tb/kelibia_det_states8.sv --top kelibia_det_states8 +test=$$run +case_root=tests/cases/states8 \
			+seed=1 +period_ns=0.679 > $(BUILD)/sim/states8/$$run.log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -1 $(BUILD)/sim/states8/$$run.log)" = "BENCH PASS" ]; then \
			echo "pass  states8/$$run"; \
		else echo "FAIL  states8/$$run (see $(BUILD)/sim/states8/$$run.log)"; failed=1; fi; done; exit $$failed
