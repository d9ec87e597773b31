SYNTHESIS_EXE := $(shell command -v gatesyn)
LAYOUT_EXE := $(shell command -v laypnr)

synthesis = $(SYNTHESIS_EXE) tools/synth.tcl
layout = $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES)

LAYOUT_TOOL_ARGS = OPENROAD_EXE=$(LAYOUT_EXE)

# options of laypnr's tree builder for the clock plan (flow/cts_prepare.tcl): no skew on purpose, no tree held back
# for hold and no look at the data paths, so that each tree is as short and even as its loads allow
export CLOCK_TREE_OPTIONS = -no_tree_balance -no_timing -may_skew 0
routability = $(layout) tools/routability.tcl

.PHONY: tool-check
tool-check:
	@for tool in "$(SYNTHESIS_EXE)" "$(LAYOUT_EXE)" "$(SIMULATOR)"; do \
		test -n "$$tool" || { echo "a tool named in tools/README.rst is not installed"; exit 1; }; done

# global routing leaves no overflow when the total of its final congestion table is 0 and no later incremental
# route finds an edge short of tracks (edges over the adjusted capacity that still have free tracks do not count)
grt_overflow_clear = awk '/Final congestion report/ { final = 1 } final && /^Total/ { total = $$NF } \
	final && /all have free tracks/ { total = 0 } final && /[1-9][0-9]* edges short of tracks/ { short = 1 } \
	END { exit !(final && total == 0 && !short) }' $(1)
