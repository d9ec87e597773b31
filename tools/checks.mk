CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7

FLOORPLAN_DB ?= $(RESULTS)/2_1_floorplan.odb
PLACED_DB ?= $(RESULTS)/3_place.odb
FINAL_DB ?= $(RESULTS)/6_final.odb
# the chains are read from the routed database once it exists, since that holds the chains that are shipped
SCAN_DB ?= $(if $(wildcard $(FINAL_DB)),$(FINAL_DB),$(PLACED_DB))
# the last stage with a tree, and its extracted parasitics where the flow has written them
CLOCK_DB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb) $(RESULTS)/4_cts.odb)
CLOCK_SPEF ?= $(if $(findstring 6_final,$(CLOCK_DB)),$(wildcard $(RESULTS)/6_final.spef))

check_layout = FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(CHECK_PLATFORM) \
	$(LAYOUT_EXE) -exit -no_init -threads $(CHECK_THREADS)
MACRO_MODELS = $(shell cat rtl/models.f)

# four-state run of the RTL from the folder that holds rtl/, with a cache of its own for each copy
simulate_rtl = $(SIMULATOR) sim -f rtl/models.f -f rtl/files.f $(CURDIR)/tb/models/ICGx2_ASAP7_75t_L.sv \
	$(CURDIR)/tests/reset_tb.sv --top kelibia_det_reset_tb --seed 1 --cache $(abspath $(CHECKS_DIR))/cache/$(1)

# the layout's netlist with the kit's cell models, whose timing checks stay off
simulate_gates = $(SIMULATOR) sim -nospecify $(CHECKS_DIR)/scan/cells.v $(MACRO_MODELS) $(1) tests/scan_tb.sv \
	--top kelibia_det_scan_tb --seed 1 +chains=$(CHECKS_DIR)/scan/chains.txt --cache $(CHECKS_DIR)/cache/gates

FLOORPLAN_LINES = ^(ok|FAIL|PASS|design|core|utilization|chain lengths|Error)

.PHONY: check-floorplan check-floorplan-selftest sim-4state sim-4state-selftest sim-scan sim-scan-selftest
.PHONY: clock-report clock-report-selftest clock-estimate clock-estimate-selftest region-report

# floorplan and scan targets: the outline on the floorplan database, the rest on the placed one, and again on the
# routed one once it exists
check-floorplan:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	STAGE=floorplan DESIGN_FILE=$(FLOORPLAN_DB) $(check_layout) scripts/check_floorplan.tcl \
		> $(CHECKS_DIR)/floorplan.log 2>&1 || status=1; \
	STAGE=placed DESIGN_FILE=$(PLACED_DB) $(check_layout) scripts/check_floorplan.tcl \
		>> $(CHECKS_DIR)/floorplan.log 2>&1 || status=1; \
	if [ -f $(FINAL_DB) ]; then STAGE=routed DESIGN_FILE=$(FINAL_DB) $(check_layout) scripts/check_floorplan.tcl \
		>> $(CHECKS_DIR)/floorplan.log 2>&1 || status=1; fi; \
	grep -E "$(FLOORPLAN_LINES)" $(CHECKS_DIR)/floorplan.log; exit $$status

# the same check on a DEF of the placed design, as written and with a delay-line macro and a pin moved
check-floorplan-selftest:
	@mkdir -p $(CHECKS_DIR)/floorplan_selftest
	ODB=$(PLACED_DB) DEF=$(CHECKS_DIR)/floorplan_selftest/placed.def $(check_layout) flow/write_def.tcl \
		> $(CHECKS_DIR)/floorplan_selftest/write_def.log 2>&1
	python3 scripts/move_in_def.py $(CHECKS_DIR)/floorplan_selftest/placed.def $(CHECKS_DIR)/floorplan_selftest/moved.def \
		--component u_delay.u_ram0.u_macro 2.052 60 --pin div_sync 0 84.636
	STAGE=placed DESIGN_FILE=$(CHECKS_DIR)/floorplan_selftest/placed.def $(check_layout) scripts/check_floorplan.tcl \
		> $(CHECKS_DIR)/floorplan_selftest/placed.log 2>&1 || true
	grep -E "^ok +delay-line corners" $(CHECKS_DIR)/floorplan_selftest/placed.log
	grep -E "^ok +pin sides" $(CHECKS_DIR)/floorplan_selftest/placed.log
	! STAGE=placed DESIGN_FILE=$(CHECKS_DIR)/floorplan_selftest/moved.def $(check_layout) scripts/check_floorplan.tcl \
		> $(CHECKS_DIR)/floorplan_selftest/moved.log 2>&1
	grep -E "^FAIL +delay-line corners" $(CHECKS_DIR)/floorplan_selftest/moved.log
	grep -E "^FAIL +pin sides .*div_sync west" $(CHECKS_DIR)/floorplan_selftest/moved.log
	ODB=$(SCAN_DB) OUTPUT=$(CHECKS_DIR)/floorplan_selftest/sync.odb MOVE='u_clocks.moved_timer*' \
		AFTER='u_clocks.u_sync_in.stage*' $(check_layout) scripts/move_scan_flop.tcl > $(CHECKS_DIR)/floorplan_selftest/sync.log 2>&1
	! STAGE=placed DESIGN_FILE=$(CHECKS_DIR)/floorplan_selftest/sync.odb $(check_layout) scripts/check_floorplan.tcl \
		>> $(CHECKS_DIR)/floorplan_selftest/sync.log 2>&1
	grep -E "^FAIL +scan chain .*synchronizer stage u_clocks.u_sync_in.stage.* not followed by its second stage" \
		$(CHECKS_DIR)/floorplan_selftest/sync.log
	ODB=$(SCAN_DB) OUTPUT=$(CHECKS_DIR)/floorplan_selftest/enable.odb MOVE='u_bank.u_pattern\[0\].u_unit.product_*' \
		AFTER='u_bank.u_pair\[0\].u_node.div4.enable*' $(check_layout) scripts/move_scan_flop.tcl \
		> $(CHECKS_DIR)/floorplan_selftest/enable.log 2>&1
	! STAGE=placed DESIGN_FILE=$(CHECKS_DIR)/floorplan_selftest/enable.odb $(check_layout) scripts/check_floorplan.tcl \
		>> $(CHECKS_DIR)/floorplan_selftest/enable.log 2>&1
	grep -E "^FAIL +scan chain .*enable register u_bank.u_pair.0..u_node.div4.enable.* next to gated register u_bank.u_pattern.0..u_unit.product_" \
		$(CHECKS_DIR)/floorplan_selftest/enable.log
	@echo "floorplan check selftest: the moved macro and pin, the split synchronizer and the enable register beside a gated register fail"

# no unknown control output after the shortest reset sequence, with the divider pulse at each end of it
sim-4state:
	@mkdir -p $(CHECKS_DIR)/reset
	@for cycle in 1 14; do \
		$(call simulate_rtl,rtl) +sync_cycle=$$cycle > $(CHECKS_DIR)/reset/sync_$$cycle.log 2>&1; status=$$?; \
		grep -E "released|FIGURE|RESET CHECK|ERROR" $(CHECKS_DIR)/reset/sync_$$cycle.log | head -8; \
		[ $$status -eq 0 ] && grep -q "RESET CHECK PASS" $(CHECKS_DIR)/reset/sync_$$cycle.log || exit 1; done

# the same run on a copy of the RTL whose response valid has no reset
sim-4state-selftest:
	rm -rf $(CHECKS_DIR)/reset_selftest
	mkdir -p $(CHECKS_DIR)/reset_selftest
	cp -r rtl $(CHECKS_DIR)/reset_selftest/
	python3 scripts/drop_reset.py $(CHECKS_DIR)/reset_selftest/rtl/kd_command.sv cmd_out_valid
	! (cd $(CHECKS_DIR)/reset_selftest && $(call simulate_rtl,patched) +sync_cycle=1) > $(CHECKS_DIR)/reset_selftest/run.log 2>&1
	grep -E "FIGURE|RESET CHECK" $(CHECKS_DIR)/reset_selftest/run.log
	grep -q "cmd_out_valid x" $(CHECKS_DIR)/reset_selftest/run.log
	@echo "four-state selftest: the register without reset is seen as unknown"

# netlist, chain table and cell models for the shift simulation
$(CHECKS_DIR)/scan/chains.txt: $(SCAN_DB) scripts/scan_netlist.tcl scripts/layout_queries.tcl
	mkdir -p $(CHECKS_DIR)/scan
	ODB=$(SCAN_DB) NETLIST=$(CHECKS_DIR)/scan/netlist.v CHAINS=$@.part $(check_layout) scripts/scan_netlist.tcl \
		> $(CHECKS_DIR)/scan/netlist.log 2>&1 || (grep -E "chain|broken|Error" $(CHECKS_DIR)/scan/netlist.log; false)
	mv $@.part $@

$(CHECKS_DIR)/scan/cells.v: scripts/cell_models.py
	python3 scripts/cell_models.py $(CHECK_PLATFORM)/verilog/stdcell $@

sim-scan: $(CHECKS_DIR)/scan/chains.txt $(CHECKS_DIR)/scan/cells.v
	@$(call simulate_gates,$(CHECKS_DIR)/scan/netlist.v) > $(CHECKS_DIR)/scan/flush.log 2>&1; status=$$?; \
	grep -E "^(shift|chain|SCAN)|ERROR|error" $(CHECKS_DIR)/scan/flush.log; \
	[ $$status -eq 0 ] && grep -q "SCAN FLUSH PASS" $(CHECKS_DIR)/scan/flush.log

# the same flush through a copy of the netlist with one link of a chain cut
sim-scan-selftest: $(CHECKS_DIR)/scan/chains.txt $(CHECKS_DIR)/scan/cells.v
	python3 scripts/cut_scan_link.py $(CHECKS_DIR)/scan/netlist.v $(CHECKS_DIR)/scan/netlist_cut.v --instance 'u_trellis\.'
	! $(call simulate_gates,$(CHECKS_DIR)/scan/netlist_cut.v) > $(CHECKS_DIR)/scan/flush_cut.log 2>&1
	grep -E "^chain|SCAN" $(CHECKS_DIR)/scan/flush_cut.log | grep -v " 0 wrong, 0 unknown"
	grep -q "SCAN FLUSH FAIL: 1 of 16 chains" $(CHECKS_DIR)/scan/flush_cut.log
	@echo "scan selftest: the cut chain fails and no other"

# clock arrivals in each mode and corner, then the report against the specification's targets
CLOCK_SESSIONS = func_slow func_fast shift_slow shift_fast
clock_sessions = for session in $(CLOCK_SESSIONS); do \
		MODE=$${session%_*} CORNER=$${session\#*_} DATABASE=$(1) SDC=constraints/$${session%_*}.sdc SPEF=$(CLOCK_SPEF) \
		OUTPUT=$(2)/$$session.tsv $(check_layout) scripts/clock_arrivals.tcl > $(2)/$$session.log 2>&1 \
		|| { grep -E "Error|ERROR" $(2)/$$session.log; exit 1; }; done

# the clock plan's band table and the sink groups that it wrote beside the clock-tree database
CLOCK_BANDS = flow/clock_bands.tsv
CLOCK_GROUPS ?= $(RESULTS)/4_cts_clock_groups.tsv
band_options = --bands $(CLOCK_BANDS) $(if $(wildcard $(CLOCK_GROUPS)),--groups $(CLOCK_GROUPS))

clock-report:
	@rm -rf $(CHECKS_DIR)/clock
	@mkdir -p $(CHECKS_DIR)/clock
	@$(call clock_sessions,$(CLOCK_DB),$(CHECKS_DIR)/clock)
	python3 scripts/clock_report.py $(CHECKS_DIR)/clock $(CHECKS_DIR)/clock/clock.rpt $(band_options)

# a copy of the session outputs of clock-report with one pair or register moved by an awk program that records the
# moved item's names, on which the report must fail with a line that holds those names and matches the line given
# arguments: case, session, awk program, expected line
clock_report_case = rm -rf $(CHECKS_DIR)/clock_selftest/$(1) && mkdir -p $(CHECKS_DIR)/clock_selftest/$(1) && \
	cp $(CHECKS_DIR)/clock/*.tsv $(CHECKS_DIR)/clock_selftest/$(1)/ && \
	awk -F'\t' -v OFS='\t' -v record=$(CHECKS_DIR)/clock_selftest/$(1)/moved.txt '$(3)' $(CHECKS_DIR)/clock/$(2).tsv \
		> $(CHECKS_DIR)/clock_selftest/$(1)/$(2).tsv && \
	test -s $(CHECKS_DIR)/clock_selftest/$(1)/moved.txt && \
	! python3 scripts/clock_report.py $(CHECKS_DIR)/clock_selftest/$(1) $(CHECKS_DIR)/clock_selftest/$(1)/clock.rpt \
		> /dev/null && \
	grep -F -- "$$(cat $(CHECKS_DIR)/clock_selftest/$(1)/moved.txt)" $(CHECKS_DIR)/clock_selftest/$(1)/clock.rpt | \
		grep -E '$(4)'

# the first pair line inside the limit that no table of the session names as the worst of its kind, so that the moved
# pair is found behind any worse pair of the layout
pair_pick = function size(x) { return x < 0 ? -x : x } \
	$$1 ~ /skew$$/ { named[$$8, $$9]; named[$$11, $$12] } \
	$$1 == "pair" && !moved && size($$10) < 60 && size($$11) < 60 && !(($$4, $$5) in named)
pair_record = print "(" $$4 " -> " $$5 ")" > record; moved = 1

# pair within a domain, func SS
moved_within = $(pair_pick) && $$6 == $$7 { $$11 = "61.00"; $(pair_record) } 1
failed_within = ^FAIL  pair skew 61\.0 ps in func at SS \(.+ -> .+\), hold side, functional link, domains ([a-z_0-9]+) to \1, regions .+ to .+$$
# pair across domains, func FF
moved_across = $(pair_pick) && $$6 != $$7 { $$10 = "-60.50"; $(pair_record) } 1
failed_across = ^FAIL  pair skew -60\.5 ps in func at FF \(.+ -> .+\), setup side, functional link, domains [a-z_0-9]+ to [a-z_0-9]+, regions .+ to .+$$
# pair between two regions, shift FF
moved_region = $(pair_pick) && $$8 != $$9 { $$11 = "60.50"; $(pair_record) } 1
failed_region = ^FAIL  pair skew 60\.5 ps in shift at FF \(.+ -> .+\), hold side, .+, domains [a-z_0-9]+ to [a-z_0-9]+, regions [^ ]+ to [^ ]+$$
# scan hop, shift SS
# a layout's few listed hops are often each the worst of a region pair, so the hop is taken whether a table names it
# or not; a named one also fails the table's check against the pair lines
moved_hop = function size(x) { return x < 0 ? -x : x } \
	$$1 == "pair" && !moved && size($$10) < 60 && size($$11) < 60 && $$12 ~ /scan/ { $$11 = "60.20"; $(pair_record) } 1
failed_hop = ^FAIL  pair skew 60\.2 ps in shift at SS \(.+ -> .+\), hold side, (functional link and )?scan hop, domains .+$$
# the estimate holds hops to 53 ps until its biases agree with extraction within 1 ps, so its hop is taken inside that
# aim on both sides; one past it on its setup side would fail on both sides and give another line
moved_hop_estimate = function size(x) { return x < 0 ? -x : x } \
	$$1 == "pair" && !moved && size($$10) < 53 && size($$11) < 53 && $$12 ~ /scan/ { $$11 = "60.20"; $(pair_record) } 1
# one reader port register late, one counter register early and one command port register early, each taken from
# inside its window, func SS
register_record = print $$4 > record; moved = 1
moved_port_in = $$1 == "register" && $$7 == "input" && !moved && ($$9 + $$10) / 2 > 370 && ($$9 + $$10) / 2 < 390 \
	{ $$9 = "360.50"; $$10 = "420.50"; $(register_record) } 1
failed_port_in = ^FAIL  port register [^ ]+ \(input\) at 390\.5 ps at SS, outside 380 \+/- [0-9.]+ ps$$
moved_counter = $$1 == "register" && $$7 == "counter" && !moved && ($$9 + $$10) / 2 > 370 && ($$9 + $$10) / 2 < 390 \
	{ $$9 = "340.50"; $$10 = "398.50"; $(register_record) } 1
failed_counter = ^FAIL  port register [^ ]+ \(counter\) at 369\.5 ps at SS, outside 380 \+/- [0-9.]+ ps$$
moved_port_divided = $$1 == "register" && $$7 == "command" && !moved && ($$9 + $$10) / 2 > 440 && \
	($$9 + $$10) / 2 < 460 { $$9 = "409.50"; $$10 = "469.50"; $(register_record) } 1
failed_port_divided = ^FAIL  port register [^ ]+ \(command\) at 439\.5 ps at SS, outside 450 \+/- [0-9.]+ ps$$

# the report on a copy of the tree with one capture register clocked late through delay cells, then on copies of the
# session outputs of clock-report with one item of the requirements moved past its limit
clock-report-selftest:
	@test -s $(CHECKS_DIR)/clock/func_slow.tsv || { echo "clock report selftest: run clock-report first"; exit 1; }
	@rm -rf $(CHECKS_DIR)/clock_selftest
	@mkdir -p $(CHECKS_DIR)/clock_selftest
	ODB=$(CLOCK_DB) OUTPUT=$(CHECKS_DIR)/clock_selftest/late.odb REGISTER='u_pairing.branch*' $(check_layout) \
		scripts/delay_clock_pin.tcl > $(CHECKS_DIR)/clock_selftest/late.log 2>&1
	@$(call clock_sessions,$(CHECKS_DIR)/clock_selftest/late.odb,$(CHECKS_DIR)/clock_selftest)
	! python3 scripts/clock_report.py $(CHECKS_DIR)/clock_selftest $(CHECKS_DIR)/clock_selftest/clock.rpt > /dev/null
	grep -cE "^FAIL  pair skew .*u_pairing\.branch" $(CHECKS_DIR)/clock_selftest/clock.rpt
	@$(call clock_report_case,within,func_slow,$(moved_within),$(failed_within))
	@$(call clock_report_case,across,func_fast,$(moved_across),$(failed_across))
	@$(call clock_report_case,region,shift_fast,$(moved_region),$(failed_region))
	@$(call clock_report_case,hop,shift_slow,$(moved_hop),$(failed_hop))
	@$(call clock_report_case,port_in,func_slow,$(moved_port_in),$(failed_port_in))
	@$(call clock_report_case,counter,func_slow,$(moved_counter),$(failed_counter))
	@$(call clock_report_case,port_divided,func_slow,$(moved_port_divided),$(failed_port_divided))
	@echo "clock report selftest: the late register, each moved pair, the scan hop and each moved port register fail"

# the requirements' clock items on the arrivals that the clock-tree stage predicts, which are its estimate less the
# clock plan's bias of each class of register, and the estimate against the extracted arrivals of clock-report, which
# those biases assume
ESTIMATE_DB ?= $(RESULTS)/4_cts.odb
CLOCK_BIASES = flow/clock_biases.tsv
estimate_report = python3 scripts/clock_estimate.py $(1) $(CHECKS_DIR)/clock $(CLOCK_BIASES) $(1)/estimate.rpt \
	--bands $(CLOCK_BANDS) --groups $(CLOCK_GROUPS) $(foreach register,$(CLOCK_ADDED),--added '$(register)')

clock-estimate:
	@rm -rf $(CHECKS_DIR)/clock_estimate
	@mkdir -p $(CHECKS_DIR)/clock_estimate
	@for session in $(CLOCK_SESSIONS); do \
		MODE=$${session%_*} CORNER=$${session#*_} DATABASE=$(ESTIMATE_DB) SDC=constraints/$${session%_*}.sdc SPEF= \
		BIAS_FILE=$(CLOCK_BIASES) REFERENCE=$(CHECKS_DIR)/clock_estimate/$${session%_*}_slow.tsv \
		OUTPUT=$(CHECKS_DIR)/clock_estimate/$$session.tsv $(check_layout) scripts/clock_arrivals.tcl \
		> $(CHECKS_DIR)/clock_estimate/$$session.log 2>&1 \
		|| { grep -E "Error|ERROR" $(CHECKS_DIR)/clock_estimate/$$session.log; exit 1; }; done
	$(call estimate_report,$(CHECKS_DIR)/clock_estimate)

# a copy of the estimate's sessions with one item moved by an awk program, or of the extracted sessions with the
# other registers made 6 ps later, on which the report must fail with the line given, holding the moved item's names
# arguments: case, folder copied, session, awk program, expected line
estimate_case = rm -rf $(CHECKS_DIR)/estimate_selftest/$(1) && mkdir -p $(CHECKS_DIR)/estimate_selftest/$(1) && \
	cp $(CHECKS_DIR)/clock_estimate/*.tsv $(CHECKS_DIR)/estimate_selftest/$(1)/ && \
	awk -F'\t' -v OFS='\t' -v record=$(CHECKS_DIR)/estimate_selftest/$(1)/moved.txt '$(4)' $(2)/$(3).tsv \
		> $(CHECKS_DIR)/estimate_selftest/$(1)/$(3).tsv && \
	test -s $(CHECKS_DIR)/estimate_selftest/$(1)/moved.txt && \
	! $(call estimate_report,$(CHECKS_DIR)/estimate_selftest/$(1)) > /dev/null && \
	grep -F -- "$$(cat $(CHECKS_DIR)/estimate_selftest/$(1)/moved.txt)" $(CHECKS_DIR)/estimate_selftest/$(1)/estimate.rpt | \
		grep -E '$(5)'

moved_bias = $$1 == "register" && $$7 == "-" && $$6 == "flop" { $$9 += 11; $$10 += 11 } 1
failed_bias = ^FAIL  other registers( of [^ ]+)?: the plan.s register bias of [0-9.]+ ps is -[0-9.]+ ps off the measured
estimate_bias_case = rm -rf $(CHECKS_DIR)/estimate_selftest/bias && mkdir -p $(CHECKS_DIR)/estimate_selftest/bias && \
	cp $(CHECKS_DIR)/clock/*.tsv $(CHECKS_DIR)/estimate_selftest/bias/ && \
	awk -F'\t' -v OFS='\t' '$(moved_bias)' $(CHECKS_DIR)/clock/func_slow.tsv > $(CHECKS_DIR)/estimate_selftest/bias/func_slow.tsv && \
	! python3 scripts/clock_estimate.py $(CHECKS_DIR)/clock_estimate $(CHECKS_DIR)/estimate_selftest/bias \
		$(CLOCK_BIASES) $(CHECKS_DIR)/estimate_selftest/bias/estimate.rpt --bands $(CLOCK_BANDS) \
		--groups $(CLOCK_GROUPS) $(foreach register,$(CLOCK_ADDED),--added '$(register)') > /dev/null && \
	grep -E '$(failed_bias)' $(CHECKS_DIR)/estimate_selftest/bias/estimate.rpt

# each judged item of the requirements moved past its limit in the prediction, and a bias missed by the extraction
clock-estimate-selftest:
	@test -s $(CHECKS_DIR)/clock_estimate/func_slow.tsv || { echo "clock estimate selftest: run clock-estimate first"; exit 1; }
	@rm -rf $(CHECKS_DIR)/estimate_selftest
	@$(call estimate_case,within,$(CHECKS_DIR)/clock_estimate,func_slow,$(moved_within),$(failed_within))
	@$(call estimate_case,across,$(CHECKS_DIR)/clock_estimate,func_fast,$(moved_across),$(failed_across))
	@$(call estimate_case,region,$(CHECKS_DIR)/clock_estimate,shift_fast,$(moved_region),$(failed_region))
	@$(call estimate_case,hop,$(CHECKS_DIR)/clock_estimate,shift_slow,$(moved_hop_estimate),$(failed_hop))
	@$(call estimate_case,port_in,$(CHECKS_DIR)/clock_estimate,func_slow,$(moved_port_in),$(failed_port_in))
	@$(call estimate_case,counter,$(CHECKS_DIR)/clock_estimate,func_slow,$(moved_counter),$(failed_counter))
	@$(call estimate_case,port_divided,$(CHECKS_DIR)/clock_estimate,func_slow,$(moved_port_divided),$(failed_port_divided))
	@$(estimate_bias_case)
	@echo "clock estimate selftest: each moved pair, the scan hop, each moved port register and the missed bias fail"

# utilization by floorplan region on the placed design and at global route
GRT_DB ?= $(RESULTS)/5_1_grt.odb

region-report:
	@mkdir -p $(CHECKS_DIR)
	@for database in $(PLACED_DB) $(GRT_DB); do \
		DESIGN_FILE=$$database $(check_layout) scripts/region_report.tcl 2>&1 | sed -n '/^region report/,$$p'; done \
		> $(CHECKS_DIR)/regions.rpt
	cat $(CHECKS_DIR)/regions.rpt
	test $$(grep -c "^core " $(CHECKS_DIR)/regions.rpt) -eq 2
