# FLAT TIMING, SKEW, SLVT SHARE AND UTILIZATION
# Inputs go by absolute path, so make takes the final databases as they stand
# and never starts the flow of either level from here. Setting both SPEF
# variables to none times every wire as zero, which the targets then refuse.
ANALYSIS := build/analysis
ANALYSIS_THREADS ?= 2
FLAT_TOP_NETLIST ?= $(CURDIR)/build/hsr/6_final.v
FLAT_PIPE_NETLIST ?= $(CURDIR)/build/hsr_pipe/6_final.v
FLAT_TOP_SPEF ?= $(CURDIR)/build/hsr/6_final.spef
FLAT_PIPE_SPEF ?= $(CURDIR)/build/hsr_pipe/6_final.spef
FLAT_MACRO_LIB ?= $(CURDIR)/build/lib/fakeregfile_128x64.lib
SLVT_PIPE_DB ?= $(CURDIR)/build/hsr_pipe/6_final.odb
SLVT_TOP_DB ?= $(CURDIR)/build/hsr/6_final.odb

FLAT_MODES := func shift capture mbist
FLAT_CORNERS := ss ff
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_SUMMARIES := $(foreach session,$(FLAT_SESSIONS),$(ANALYSIS)/flat_$(session).txt)
FLAT_INPUTS := $(filter-out none,$(FLAT_TOP_NETLIST) $(FLAT_PIPE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PIPE_SPEF)) \
	$(FLAT_MACRO_LIB) flow/sdc/hsr.sdc $(foreach mode,$(FLAT_MODES),flow/sdc/hsr_$(mode).sdc) \
	flow/sdc/clocks.tcl flow/sdc/hsr_pipe.sdc $(foreach mode,$(FLAT_MODES),flow/sdc/hsr_pipe_$(mode).sdc)

.PHONY: flat-timing skew slvt-util analysis
analysis: flat-timing skew slvt-util

# One sta session for each mode and corner. A session that finds a failing
# figure still writes its summary; one that cannot read its inputs writes none.
# Missing inputs are left to the scripts, which name them. Each session also
# lists the pipe's exceptions that it set on the instances, with their reasons.
$(ANALYSIS)/flat_%.txt: scripts/flat_timing.tcl $(wildcard $(FLAT_INPUTS))
	mkdir -p $(@D)
	rm -f $@
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(ANALYSIS) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PIPE_NETLIST=$(FLAT_PIPE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PIPE_SPEF=$(FLAT_PIPE_SPEF) FLAT_MACRO_LIB=$(FLAT_MACRO_LIB) \
	    sta -no_init -no_splash -exit -threads $(ANALYSIS_THREADS) scripts/flat_timing.tcl \
	    > $(ANALYSIS)/flat_$*.log 2>&1 || test -s $@ || (tail -20 $(ANALYSIS)/flat_$*.log; exit 1)

# Each summary line ends in its verdict. An endpoint that no mode times at a
# corner fails too.
flat-timing: $(FLAT_SUMMARIES)
	@status=0; \
	for summary in $^; do \
	    grep -h '^timing ' $$summary || { echo "flat-timing: no timing line in $$summary"; status=1; }; \
	done; \
	grep -h '^timing ' $^ | awk '$$NF != "PASS" || / parasitics none / {found = 1} END {exit found}' || status=1; \
	for corner in $(FLAT_CORNERS); do \
	    sort $(foreach mode,$(FLAT_MODES),$(ANALYSIS)/flat_$(mode)_$${corner}_unconstrained.txt) | uniq -c \
	        | awk -v corner=$$corner '$$1 == $(words $(FLAT_MODES)) {print "unconstrained in every mode at " corner ": " $$2; found = 1} END {exit found}' \
	        || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; echo "flat-timing: PASS"

skew: $(FLAT_SUMMARIES)
	@status=0; \
	for summary in $^; do \
	    grep -h '^skew ' $$summary || { echo "skew: no skew line in $$summary"; status=1; }; \
	done; \
	grep -h '^skew ' $^ | awk '$$NF != "PASS" || / parasitics none / {found = 1} END {exit found}' || status=1; \
	if [ $$status -ne 0 ]; then echo "skew: FAIL"; exit 1; fi; echo "skew: PASS"

# SLVT SHARE AND UTILIZATION
$(ANALYSIS)/slvt_util_hsr_pipe.txt: ANALYSIS_DB = $(SLVT_PIPE_DB)
$(ANALYSIS)/slvt_util_hsr_pipe.txt: scripts/slvt_util.tcl $(wildcard $(SLVT_PIPE_DB))
$(ANALYSIS)/slvt_util_hsr.txt: ANALYSIS_DB = $(SLVT_TOP_DB)
$(ANALYSIS)/slvt_util_hsr.txt: scripts/slvt_util.tcl $(wildcard $(SLVT_TOP_DB))
$(ANALYSIS)/slvt_util_%.txt:
	mkdir -p $(@D)
	rm -f $@
	ANALYSIS_DB=$(ANALYSIS_DB) ANALYSIS_SUMMARY=$@ openroad -no_init -no_splash -exit -threads $(ANALYSIS_THREADS) \
	    scripts/slvt_util.tcl > $(ANALYSIS)/slvt_util_$*.log 2>&1 \
	    || test -s $@ || (tail -20 $(ANALYSIS)/slvt_util_$*.log; exit 1)

# The unit's share counts every pipe instance that the top holds.
slvt-util: $(ANALYSIS)/slvt_util_hsr_pipe.txt $(ANALYSIS)/slvt_util_hsr.txt
	@cat $^
	@awk '{for (i = 1; i < NF; i += 2) value[$$2, $$i] = $$(i + 1); verdict[$$2] = $$NF} \
	    END { \
	        if (!(("hsr_pipe", "cells") in value) || !(("hsr", "cells") in value)) {print "slvt-util: a level is missing"; exit 1} \
	        pipes = value["hsr", "pipes"]; \
	        cells = value["hsr", "cells"] + pipes * value["hsr_pipe", "cells"]; \
	        slvt = value["hsr", "slvt"] + pipes * value["hsr_pipe", "slvt"]; \
	        share = 100.0 * slvt / cells; \
	        printf "unit cells %d slvt %d slvt_pct %.2f limit_pct %.1f\n", cells, slvt, share, value["hsr", "limit_pct"]; \
	        if (pipes != 8 || share > value["hsr", "limit_pct"] || verdict["hsr"] != "PASS" || verdict["hsr_pipe"] != "PASS") \
	            {print "slvt-util: FAIL"; exit 1} \
	        print "slvt-util: PASS" \
	    }' $^
