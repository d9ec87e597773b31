VIEWS = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEWS_FROM ?= $(RESULTS)/6_final
VIEW_CORNERS = ss ff
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN), .gds .v .lef) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
	$(addprefix $(VIEWS)/constraints/, func.sdc shift.sdc environment.sdc) $(VIEWS)/$(DESIGN)_crossings.txt

flow_setting = $(shell $(FLOW) -s --no-print-directory print-$(1) | sed 's/^$(1): //')
view_libraries_ss = $(call flow_setting,SLOW_LIB_FILES)
view_libraries_ff = $(call flow_setting,FAST_LIB_FILES)

.PHONY: views

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).gds: $(VIEWS_FROM).gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(VIEWS_FROM).v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS)/constraints
	cp $< $@

$(VIEWS)/$(DESIGN).lef: $(VIEWS_FROM).odb scripts/write_abstract.tcl
	mkdir -p $(VIEWS_WORK)
	ODB=$(abspath $<) LEF=$(abspath $@) $(layout) scripts/write_abstract.tcl > $(VIEWS_WORK)/lef.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/lef.log; rm -f $@; false)

# timing views, one session a corner
# the sessions read a copy of the constraints without set_driving_cell, so that no arc of the model counts the
# clock port's driver, which the top adds itself
$(VIEWS_WORK)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS_WORK)/constraints
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.part
	! grep -n set_driving_cell $@.part
	mv $@.part $@

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(VIEWS_FROM).odb scripts/write_views.tcl \
		$(VIEWS_WORK)/constraints/func.sdc $(VIEWS_WORK)/constraints/environment.sdc
	mkdir -p $(VIEWS)
	cd $(VIEWS_WORK) && LIBRARIES="$(view_libraries_$*)" ODB=$(abspath $<) RCX_RULES=$(call flow_setting,RCX_RULES) \
		DESIGN=$(DESIGN) LIBRARY_NAME=$(DESIGN)_$* LIBERTY=$(abspath $(VIEWS)/$(DESIGN)_$*.lib) \
		SPEF=$(abspath $(VIEWS)/$(DESIGN)_$*.spef) $(layout) $(CURDIR)/scripts/write_views.tcl > $*.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/$*.log; rm -f $(VIEWS)/$(DESIGN)_$*.lib $(VIEWS)/$(DESIGN)_$*.spef; false)
	grep -E "^mean clock arrival|^worst slack|^tns" $(VIEWS_WORK)/$*.log

# crossing table, from the clock report of the same layout and its extracted parasitics
# the report fails while any clock target is missed, but its crossing table is complete either way, so the rule
# checks the table itself: a row with numbers for each of the nine ordered pairs
VIEW_CLOCK_SPEF = $(firstword $(wildcard $(VIEWS_FROM).spef) $(VIEWS)/$(DESIGN)_ss.spef)
crossing_row = ^(ck_in|ck_div2|ck_div4) +(ck_in|ck_div2|ck_div4)( +-?[0-9]+\.[0-9]+){6}$$

$(VIEWS)/$(DESIGN)_crossings.txt: $(VIEWS_FROM).odb $(VIEWS)/$(DESIGN)_ss.spef
	mkdir -p $(VIEWS)
	$(MAKE) clock-report CLOCK_DB=$(abspath $<) CLOCK_SPEF=$(abspath $(VIEW_CLOCK_SPEF)) || true
	sed -n '/^Crossings (func)/,/^$$/p' $(CHECKS_DIR)/clock/clock.rpt > $@.part
	test $$(grep -cE '$(crossing_row)' $@.part) -eq 9
	mv $@.part $@

# the views as the chip loads them, each group in a session of its own: the abstract with the kit's LEFs, each timing
# view with the kit's Liberty of its corner, the netlist flat with its parasitics and constraints at each corner, and
# a wrapper top bound to the timing view; any missing file, failed read or link, or unannotated net fails the check
CHECK_VIEWS ?= $(VIEWS)
VIEW_CHECKS = lef liberty_ss liberty_ff netlist_ss netlist_ff top_ss
VIEW_CHECK_LOGS = $(VIEWS_WORK)/check

.PHONY: views-check

views-check:
	@mkdir -p $(VIEW_CHECK_LOGS)
	@failed=0; for check in $(VIEW_CHECKS); do \
		session=$${check%_*}; corner=$${check#*_}; log=$(VIEW_CHECK_LOGS)/$$check.log; \
		case $$corner in ss) libraries="$(view_libraries_ss)";; ff) libraries="$(view_libraries_ff)";; *) libraries=;; esac; \
		SESSION=$$session CORNER=$$corner DESIGN=$(DESIGN) VIEWS=$(abspath $(CHECK_VIEWS)) LIBRARIES="$$libraries" \
		TECH_LEF="$(call flow_setting,TECH_LEF)" CELL_LEFS="$(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)" \
		TOP_NETLIST=$(abspath $(VIEW_CHECK_LOGS))/top.v $(layout) $(CURDIR)/scripts/load_views.tcl > $$log 2>&1; \
		status=$$?; grep -E "^(loaded|not loaded|timing|arc) " $$log; \
		if [ $$status -ne 0 ]; then failed=$$((failed + 1)); \
			grep -q "^not loaded" $$log || echo "not loaded  $$check session ended with status $$status ($$log)"; fi; \
	done; \
	echo "views check: $$(( $(words $(VIEW_CHECKS)) - failed )) of $(words $(VIEW_CHECKS)) sessions loaded from $(CHECK_VIEWS)"; \
	[ $$failed -eq 0 ]
