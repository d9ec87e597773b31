BUILD ?= build
STATES ?= 16
# the thread count is fixed, since placement and routing results depend on it
NUM_CORES := 8

include tools/flow.mk

DESIGN = kelibia_det
RTL_FILES ?= $(shell cat rtl/files.f)
SDC_FUNC = constraints/func.sdc constraints/environment.sdc
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

DESIGN_DIR = $(BUILD)/$(DESIGN)
RESULTS = $(DESIGN_DIR)/results
REPORTS = $(DESIGN_DIR)/reports
SYNTH_DIR = $(DESIGN_DIR)/synth
NETLIST = $(RESULTS)/1_synth.v

FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(DESIGN_DIR) \
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) LOG_DIR=$(DESIGN_DIR)/logs OBJECTS_DIR=$(DESIGN_DIR)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" SYNTH_NETLIST_FILES=$(NETLIST) $(LAYOUT_TOOL_ARGS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts grt route final clean FORCE
.SECONDARY:
FORCE:

# stage checksums
# a stage runs again only when the content of its inputs changes: each keeps a list of checksums of its inputs and
# settings, and the list is rewritten, so that its date moves, only when a checksum differs; a new list also removes
# the results of the stage and of every later one, since the flow itself would keep them by their dates
STAMPS = $(DESIGN_DIR)/stamps
STAGE_SETTINGS = flow/config.mk tools/flow.mk
STAGE_INPUTS_synth = $(RTL_FILES) rtl/files.f $(SDC_FUNC) tools/synth.tcl
STAGE_INPUTS_floorplan = $(NETLIST) $(SDC_FUNC) flow/floorplan.tcl flow/pins.tcl flow/plan.tcl \
	flow/macros.tcl flow/pdn.tcl
STAGE_INPUTS_place = $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/clock_groups.tcl flow/global_place.tcl flow/vt_bound.tcl \
	flow/place_report.tcl
STAGE_INPUTS_cts = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/cts_prepare.tcl flow/clock_groups.tcl flow/clock_plan.tcl \
	flow/clock_bands.tsv flow/clock_biases.tsv flow/cts.tcl flow/vt_bound.tcl
STAGE_INPUTS_grt = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/global_route.tcl flow/vt_bound.tcl
STAGE_INPUTS_route = $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc
STAGE_INPUTS_final = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/final_rc.tcl flow/final_timing.tcl
STAGE_RESULTS_synth = 1_*
STAGE_RESULTS_floorplan = 2_* 3_* 4_* 5_* 6_* route.guide
STAGE_RESULTS_place = 3_* 4_* 5_* 6_* route.guide
STAGE_RESULTS_cts = 4_* 5_* 6_* route.guide
STAGE_RESULTS_grt = 5_* 6_* route.guide
STAGE_RESULTS_route = 5_2_* 5_3_* 5_route* 6_*
STAGE_RESULTS_final = 6_*
# global routing must leave no overflow, and every clock at both corners must be within this much of its target
# before detailed routing starts, in ps
ROUTE_START_SLACK = -20

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(STAGE_INPUTS_$*) $(if $(filter synth,$*),,$(STAGE_SETTINGS)) > $@.new
	@echo "states $(STATES) dont use $(DONT_USE)" >> $@.new
	@$(if $(filter synth,$*),true,echo "threads $(NUM_CORES) route start $(ROUTE_START_SLACK)" >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else echo "$*: inputs changed"; \
		(cd $(RESULTS) 2>/dev/null && rm -f $(STAGE_RESULTS_$*)); mv $@.new $@; fi

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sum
	mkdir -p $(SYNTH_DIR) $(RESULTS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_DIR=$(SYNTH_DIR) NETLIST=$@ NUM_CORES=$(NUM_CORES) \
	DESIGN_NAME=$(DESIGN) STATES=$(STATES) RTL_FILES="$(RTL_FILES)" SDC_FUNC=constraints/func.sdc \
	MACRO_NAMES="$(MACRO_NAMES)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SLVT_PRICE=0.15 \
	$(synthesis) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log

# The flow takes the netlist and the functional constraints as its synthesis results. It is told that these are
# old, or it would copy them again on every call and redo every stage.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(NETLIST)
	cp constraints/func.sdc $@

$(STAMPS)/floorplan.sum: $(NETLIST)
$(STAMPS)/place.sum: $(RESULTS)/2_floorplan.odb
$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb
$(STAMPS)/grt.sum: $(RESULTS)/4_cts.odb
$(STAMPS)/route.sum: $(RESULTS)/5_1_grt.odb
$(STAMPS)/final.sum: $(RESULTS)/5_route.odb

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan
	$(MAKE) $(foreach stage,$(FLOORPLAN_STAGES),$(RESULTS)/$(stage).def)

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(FLOW) place
	$(MAKE) $(foreach stage,$(PLACE_STAGES),$(RESULTS)/$(stage).def) $(REPORTS)/3_routability.rpt

$(REPORTS)/3_routability.rpt: $(RESULTS)/3_place.odb
	ODB=$< REPORT=$@ $(routability) > $(basename $@).log 2>&1
	tail -3 $(basename $@).log

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(FLOW) do-cts
	$(MAKE) $(RESULTS)/4_1_cts.def
	STAGE=4_cts $(FLOW) run RUN_SCRIPT=flow/timing_summary.tcl RUN_LOG_NAME_STEM=4_timing > /dev/null
	grep -E "^(slow|fast) " $(DESIGN_DIR)/logs/4_timing.log

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(FLOW) do-5_1_grt
	$(MAKE) $(RESULTS)/5_1_grt.def
	STAGE=5_1_grt $(FLOW) run RUN_SCRIPT=flow/timing_summary.tcl RUN_LOG_NAME_STEM=5_1_timing > /dev/null
	grep -E "^(slow|fast) " $(DESIGN_DIR)/logs/5_1_timing.log

# detailed routing starts only from a global route without overflow and with timing nearly met
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(call grt_overflow_clear,$(DESIGN_DIR)/logs/5_1_grt.log) || { echo "global routing left overflow"; false; }
	awk '/^(slow|fast) / && $$5 < $(ROUTE_START_SLACK) { print "too far from timing:", $$0; bad = 1 } END { exit bad }' \
		$(DESIGN_DIR)/logs/5_1_timing.log
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) $(RESULTS)/5_2_route.def $(RESULTS)/5_3_fillcell.def

# metal fill, extraction and the final report at both corners, the final netlist, DEF and GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final.sum
	$(FLOW) do-finish
	$(FLOW) do-gds
	$(MAKE) $(RESULTS)/6_1_fill.def

$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB=$< DEF=$@ $(layout) flow/write_def.tcl > $@.log 2>&1

clean:
	rm -rf $(DESIGN_DIR)

# verification
include tools/sim.mk

# the runs of the sign-off bench, by their +test plusarg
BENCH_RUNS = $(shell sed -n 's/.*"+test=\([a-z0-9_]*\).*/\1/p' design.json)
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: model cases sim bench ci ci-function ci-layout signoff stats-sweep power-breakdown route-gate route-gate-selftest vt-report vt-report-selftest picture clock-biases

model:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

sim:
	mkdir -p $(BUILD)/sim
	@failed=0; for run in $(BENCH_RUNS); do \
		$(simulate) +test=$$run +seed=1 +period_ns=0.679 > $(BUILD)/sim/$$run.log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -1 $(BUILD)/sim/$$run.log)" = "BENCH PASS" ]; then echo "pass  $$run"; \
		else echo "FAIL  $$run (see $(BUILD)/sim/$$run.log)"; failed=1; fi; done; \
	$(MAKE) --no-print-directory sim-states8 || failed=1; exit $$failed

bench:
	signoff run signoff/kelibia_det.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# continuous integration: bench, coverage and mutants beside the flow at full size through detailed routing, the early
# sign-off on the placed design and the own checks; the two halves run side by side, and the log of the first is
# printed after the second
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) ci-function > $(BUILD)/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) ci-layout; layout=$$?; \
	wait $$function; status=$$?; cat $(BUILD)/ci_function.log; \
	echo "function checks: exit $$status, layout: exit $$layout"; test $$status -eq 0 -a $$layout -eq 0

ci-function:
	signoff run signoff/kelibia_det.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci
	$(MAKE) sim

# the early sign-off reads only the placed design, so it runs beside the rest of the flow; the floorplan and scan
# checks read the routed database, which holds the chains that are shipped
ci-layout:
	$(MAKE) place
	@signoff run signoff/kelibia_det.toml --early $(RESULTS)/3_5_place_dp.def > $(BUILD)/ci_early.log 2>&1 & early=$$!; \
	$(MAKE) sim-4state sim-4state-selftest final check-floorplan check-floorplan-selftest sim-scan sim-scan-selftest \
		route-gate route-gate-selftest vt-report vt-report-selftest equiv equiv-selftest; layout=$$?; \
	wait $$early; early=$$?; cat $(BUILD)/ci_early.log; \
	echo "early sign-off: exit $$early, flow and checks: exit $$layout"; test $$early -eq 0 -a $$layout -eq 0

# every stage from an empty build folder, the whole sign-off, the own checks, every start cycle of the statistics
# reset sweep and the hand-off views; every step runs, and any failure fails the target at the end
signoff:
	rm -rf $(DESIGN_DIR) $(SIGNOFF_OUT)/full
	$(MAKE) final
	@status=0; \
	signoff run signoff/kelibia_det.toml --record --out $(SIGNOFF_OUT)/full || status=1; \
	for check in check-floorplan region-report sim-4state sim-scan clock-report clock-report-selftest clock-estimate \
		clock-estimate-selftest vt-report route-gate equiv stats-sweep power-breakdown; do \
		$(MAKE) $$check || { echo "$$check failed"; status=1; }; done; \
	$(MAKE) views views-check || { echo "views failed"; status=1; }; \
	exit $$status

# every start cycle of a reset against a clear of every row, which is too long for the sign-off bench; its run
# reset_stats samples 40 of the 148
stats-sweep:
	mkdir -p $(BUILD)/sim
	$(simulate) +test=reset_stats_full +seed=1 +period_ns=0.679 > $(BUILD)/sim/reset_stats_full.log 2>&1
	test "$$(tail -1 $(BUILD)/sim/reset_stats_full.log)" = "BENCH PASS"
	grep "^timed resets: " $(BUILD)/sim/reset_stats_full.log

# standard-cell power of a sign-off run by group, unit, clock domain and threshold voltage, with the macros apart;
# a report only, which fails when its inputs do not add up to the run's figures
POWER_SIGNOFF ?= $(SIGNOFF_OUT)/full
POWER_NETLIST ?= $(RESULTS)/6_final.v

power-breakdown:
	@mkdir -p $(CHECKS_DIR)/power
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF)/power/instances.tsv $(POWER_SIGNOFF)/report.json \
		$(POWER_NETLIST) --activity $(POWER_SIGNOFF)/activity/activity.tcl --liberty $(CHECK_PLATFORM)/lib/NLDM \
		--output $(CHECKS_DIR)/power/breakdown.rpt
	@sed -n '/^By group/,/^By unit/p' $(CHECKS_DIR)/power/breakdown.rpt | grep -E '^(clock|sequential|combinational|total) '

# picture of the routed layout for the README: the macros by role, the floorplan regions and the clock nodes over the
# standard-cell density, without routing, sized to be read 480 px wide
picture:
	DEF=$(RESULTS)/6_final.def LEFS="$(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)" PIXELS=1200 \
		PNG=runs/layout.png $(PYTHON_EXE) scripts/layout_picture.py

# the clock plan's bias table, measured by the clock estimate and the clock report on this build's routed layout and
# on the check folders of earlier layouts (BIAS_LAYOUTS, oldest first); written into the flow's settings, so that the
# next clock-tree stage aims with it
BIAS_SOURCE ?= the last routed layout
BIAS_LAYOUTS ?=

clock-biases:
	python3 scripts/clock_biases.py $(foreach folder,$(BIAS_LAYOUTS),--layout $(folder)/clock_estimate $(folder)/clock) \
		--layout $(CHECKS_DIR)/clock_estimate $(CHECKS_DIR)/clock --source "$(BIAS_SOURCE)" $(CLOCK_BIASES)

# router faults and final slack against the pending list
ROUTE_GATE = python3 scripts/route_gate.py

route-gate:
	$(ROUTE_GATE) $(REPORTS)/5_route_drc.rpt $(REPORTS)/6_final_timing.rpt signoff/pending

# the gate on a router report with one fault and a final report with one setup miss, neither of them listed
route-gate-selftest:
	@mkdir -p $(BUILD)/checks/route_gate
	printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M3\n' \
		> $(BUILD)/checks/route_gate/drc.rpt
	sed '1s/WNS *[-0-9.]* ps  TNS *[-0-9.]* ps *[0-9]* failing/WNS -1.0 ps  TNS -1.0 ps  1 failing/' \
		$(REPORTS)/6_final_timing.rpt > $(BUILD)/checks/route_gate/timing.rpt
	: > $(BUILD)/checks/route_gate/pending
	! $(ROUTE_GATE) $(BUILD)/checks/route_gate/drc.rpt $(BUILD)/checks/route_gate/timing.rpt \
		$(BUILD)/checks/route_gate/pending > $(BUILD)/checks/route_gate/gate.log
	grep -q "^FAIL  router faults: 1$$" $(BUILD)/checks/route_gate/gate.log
	grep -q "^FAIL  setup at slow" $(BUILD)/checks/route_gate/gate.log
	@echo "route gate selftest: the fault and the setup miss fail the gate"

# threshold-voltage mix of the final netlist
VT_NETLIST ?= $(RESULTS)/6_final.v
VT_REPORT = python3 scripts/vt_report.py

vt-report:
	$(VT_REPORT) $(VT_NETLIST) $(CHECKS_DIR)/vt/vt.rpt --macros $(MACRO_NAMES)

# copies of the final netlist with RVT and LVT cells renamed to SLVT, in netlist order, until SLVT reaches the
# largest count within a quarter of the standard cells or one cell past it; one with a cell of unknown flavour, and
# an empty one
slvt_copy = awk -v over=$(2) 'NR == FNR { if (/^ [A-Za-z0-9_]+_ASAP7_75t_(R|L|SL) / && !/^ (TAPCELL|FILLER|DECAP)/) \
		{ cells++; if (/_SL /) fast++ }; next } \
	FNR == 1 { extra = int(cells / 4) + over - fast } \
	extra > 0 && /^ [A-Za-z0-9_]+_ASAP7_75t_(R|L) / && !/^ (TAPCELL|FILLER|DECAP)/ \
		{ sub(/_ASAP7_75t_(R|L) /, "_ASAP7_75t_SL "); extra-- } { print }' $(1) $(1) > $(3)

vt-report-selftest:
	@rm -rf $(CHECKS_DIR)/vt_selftest
	@mkdir -p $(CHECKS_DIR)/vt_selftest
	$(call slvt_copy,$(VT_NETLIST),0,$(CHECKS_DIR)/vt_selftest/limit.v)
	$(call slvt_copy,$(VT_NETLIST),1,$(CHECKS_DIR)/vt_selftest/over.v)
	sed '0,/^ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_XL /' $(VT_NETLIST) > $(CHECKS_DIR)/vt_selftest/unknown.v
	: > $(CHECKS_DIR)/vt_selftest/empty.v
	$(VT_REPORT) $(CHECKS_DIR)/vt_selftest/limit.v $(CHECKS_DIR)/vt_selftest/limit.rpt --macros $(MACRO_NAMES) > /dev/null
	grep -E "^PASS  SLVT ([0-9,]+) of .*, limit \1 " $(CHECKS_DIR)/vt_selftest/limit.rpt
	! $(VT_REPORT) $(CHECKS_DIR)/vt_selftest/over.v $(CHECKS_DIR)/vt_selftest/over.rpt --macros $(MACRO_NAMES) > /dev/null
	grep -E "^FAIL  SLVT [0-9,]+ of .*, limit " $(CHECKS_DIR)/vt_selftest/over.rpt
	! $(VT_REPORT) $(CHECKS_DIR)/vt_selftest/unknown.v $(CHECKS_DIR)/vt_selftest/unknown.rpt --macros $(MACRO_NAMES) > /dev/null
	grep -E "^FAIL  unclassified cell INVx1_ASAP7_75t_XL " $(CHECKS_DIR)/vt_selftest/unknown.rpt
	! $(VT_REPORT) $(CHECKS_DIR)/vt_selftest/empty.v $(CHECKS_DIR)/vt_selftest/empty.rpt --macros $(MACRO_NAMES) > /dev/null
	grep -E "^FAIL  no module" $(CHECKS_DIR)/vt_selftest/empty.rpt
	@echo "vt report selftest: one SLVT cell over a quarter fails, as do an unknown flavour and an empty netlist"

include tools/equiv.mk

include tools/checks.mk

include views.mk


# any stage of the flow by its own name, for work on one stage
flow-%:
	$(FLOW) $*
