# release 1.2: the statistics reset change, made as an ECO on the routed database of release 1.1
# the frozen RTL, bench and flow build the 1.1 database as before; the change to the RTL, the reference model and the
# bench is a patch that is applied to a copy of the repository, and the layout change is a script on the 1.1 database

ECO_PATCH = eco/stats_cut.patch
ECO_SCRIPT = eco/stats_cut.tcl
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_DESIGN_DIR = $(ECO_DIR)/$(DESIGN)
ECO_RESULTS = $(ECO_DESIGN_DIR)/results
ECO_REPORTS = $(ECO_DESIGN_DIR)/reports
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/1_synth.v
ECO_CHECKS = $(ECO_DIR)/checks
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell cat rtl/files.f))

FLOW_ECO = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_DESIGN_DIR) \
	RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_DESIGN_DIR)/logs \
	OBJECTS_DIR=$(ECO_DESIGN_DIR)/objects NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	SYNTH_NETLIST_FILES=$(NETLIST) $(LAYOUT_TOOL_ARGS)

.PHONY: eco eco-src eco-synth eco-function eco-bench-frozen eco-sweep eco-checks eco-signoff

# the patched copy: every file of the repository but the build folder, the patch, and the bench cases written again by
# the patched reference model
eco-src: $(ECO_DIR)/design.json

$(ECO_SRC)/.patched: $(ECO_PATCH) $(shell find rtl tb tests model -type f) design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -c --exclude=./build --exclude=./.git --exclude=./runs . | tar -x -C $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	rm -rf $(ECO_SRC)/tests/cases
	cd $(ECO_SRC) && python3 model/make_cases.py > /dev/null
	touch $@

$(ECO_DIR)/design.json: $(ECO_SRC)/.patched scripts/relocate_design.py
	python3 scripts/relocate_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# the bench of the patched copy on the frozen RTL: its statistics reset run must fail there
eco-bench-frozen: $(ECO_SRC)/.patched
	rm -rf $(ECO_DIR)/frozen_bench
	mkdir -p $(ECO_DIR)/frozen_bench
	cp -r $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_DIR)/frozen_bench/
	cp -r rtl $(ECO_DIR)/frozen_bench/
	-(cd $(ECO_DIR)/frozen_bench && $(simulate) +test=reset_stats +seed=1 +period_ns=0.679) \
		> $(ECO_DIR)/frozen_bench/reset_stats.log 2>&1
	! grep -q -x "BENCH PASS" $(ECO_DIR)/frozen_bench/reset_stats.log
	grep -m 3 "^BENCH FAIL reset_stats: " $(ECO_DIR)/frozen_bench/reset_stats.log
	@echo "the statistics reset run fails on the frozen RTL"

# every start cycle of a reset against a clear of every row, which is too long for the sign-off bench; reset_stats
# there samples 40 of the 148
eco-sweep: $(ECO_SRC)/.patched
	cd $(ECO_SRC) && $(simulate) +test=reset_stats_full +seed=1 +period_ns=0.679 > $(abspath $(ECO_DIR))/reset_stats_full.log 2>&1
	test "$$(tail -1 $(ECO_DIR)/reset_stats_full.log)" = "BENCH PASS"
	grep "^timed resets: " $(ECO_DIR)/reset_stats_full.log

# synthesis of the patched RTL, which the ECO netlist is proved equal to
eco-synth: $(ECO_NETLIST)

$(ECO_STAMPS)/synth.sum: FORCE $(ECO_SRC)/.patched
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(ECO_RTL_FILES) $(SDC_FUNC) tools/synth.tcl > $@.new
	@echo "states $(STATES) dont use $(DONT_USE)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else echo "eco synth: inputs changed"; rm -f $(ECO_NETLIST); mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sum
	mkdir -p $(ECO_SYNTH_DIR)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_DIR=$(ECO_SYNTH_DIR) NETLIST=$@ NUM_CORES=$(NUM_CORES) \
	DESIGN_NAME=$(DESIGN) STATES=$(STATES) RTL_FILES="$(ECO_RTL_FILES)" SDC_FUNC=constraints/func.sdc \
	MACRO_NAMES="$(MACRO_NAMES)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SLVT_PRICE=0.15 \
	$(synthesis) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; false)
	grep -E "FLOW-04[0-2]" $(ECO_SYNTH_DIR)/synth.log

# the layout change on the routed 1.1 database, then metal fill, extraction, the final report and the GDS as in the
# flow's last stage
eco: $(ECO_RESULTS)/6_final.gds $(ECO_NETLIST)

$(ECO_STAMPS)/layout.sum: FORCE $(RESULTS)/5_route.odb
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ECO_SCRIPT) $(STAGE_SETTINGS) > $@.new
	@echo "threads $(NUM_CORES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else echo "eco layout: inputs changed"; rm -rf $(ECO_RESULTS); \
		mv $@.new $@; fi

$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/layout.sum
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_0_start.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_0_start.sdc
	$(FLOW_ECO) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_eco > /dev/null
	grep -E "^eco:" $(ECO_DESIGN_DIR)/logs/5_eco.log
	grep -E "violations\.$$" $(ECO_DESIGN_DIR)/logs/5_eco.log | tail -1

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(FLOW_ECO) do-finish
	$(FLOW_ECO) do-gds

# the sign-off configuration names the build folder and the start database through its variables
ECO_SIGNOFF_PATHS = -D eco=$(ECO_DIR) -D start=$(RESULTS)

# the patched copy's bench, coverage and mutants
eco-function: $(ECO_DIR)/design.json
	signoff run signoff/kelibia_det_eco.toml $(ECO_SIGNOFF_PATHS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco_function

eco-signoff: eco $(ECO_DIR)/design.json
	signoff run signoff/kelibia_det_eco.toml $(ECO_SIGNOFF_PATHS) --record --out $(SIGNOFF_OUT)/eco

# the own checks on the ECO layout; the clock tree is that of 1.1, so the clock estimate compares the 1.1 tree stage
# with the ECO's extracted arrivals
ECO_CHECK_VARIABLES = RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) CHECKS_DIR=$(ECO_CHECKS) \
	FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb PLACED_DB=$(ECO_RESULTS)/6_final.odb \
	CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef ESTIMATE_DB=$(RESULTS)/4_cts.odb \
	VT_NETLIST=$(ECO_RESULTS)/6_final.v CLOCK_GROUPS=$(RESULTS)/4_cts_clock_groups.tsv \
	CLOCK_ADDED='u_command.stats_cut*'
ECO_CHECKS_LIST = check-floorplan sim-scan clock-report clock-estimate vt-report route-gate

eco-checks: eco $(ECO_DIR)/design.json
	@status=0; \
	for check in $(ECO_CHECKS_LIST); do \
		$(MAKE) $$check $(ECO_CHECK_VARIABLES) || { echo "eco $$check failed"; status=1; }; done; \
	$(MAKE) -C $(ECO_SRC) sim-4state BUILD=$(abspath $(ECO_DIR))/src_build || { echo "eco sim-4state failed"; status=1; }; \
	$(MAKE) equiv RESULTS=$(ECO_RESULTS) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
		EQUIV_DIR=$(ECO_DIR)/equiv || { echo "eco equiv failed"; status=1; }; \
	exit $$status
