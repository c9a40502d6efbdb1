# MBIST THROUGH THE TAP
# BIST_SOURCE=rtl runs the same bench and vectors on the RTL of design.json.
BIST := build/bist
BIST_SOURCE ?= netlist
BIST_SIMULATOR ?= verilator
BIST_THREADS ?= 4
BIST_TOP_NETLIST ?= build/hsr/6_final.v
BIST_PIPE_NETLIST ?= build/hsr_pipe/6_final.v
BIST_VECTORS := tests/cases/tap_mbist.vec
BIST_CASES := tests/cases/bist_tap_cases.txt
BIST_WORK := $(BIST)/$(BIST_SOURCE)_$(BIST_SIMULATOR)
BIST_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BIST_CELLS := $(BIST)/cells/asap7_cells.v
BIST_BENCH := tb/bist_tap_tb.sv tb/fakeregfile_128x64.sv

ifeq ($(BIST_SOURCE),rtl)
BIST_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BIST_MODELS := tb/kit_cells.sv
else
BIST_SOURCES = $(BIST_TOP_NETLIST) $(BIST_PIPE_NETLIST)
BIST_MODELS := $(BIST_CELLS)
endif

BIST_ENV = BIST_SIMULATOR=$(BIST_SIMULATOR) BIST_THREADS=$(BIST_THREADS) BIST_WORK=$(BIST_WORK) \
	BIST_VECTORS=$(BIST_VECTORS) BIST_CASES=$(BIST_CASES)

.PHONY: bist-vectors bist-vectors-check bist-build bist-sim-top bist-sim-cases

# CELL MODELS
# The kit's RVT models, renamed for L and SL as for the scan simulation but
# without its clock-to-output delay: Verilator evaluates the clock tree's
# buffers before the flops they clock. Each timing-check notifier is tied to
# 0. Verilator ignores the checks that would drive it, and a free notifier
# reg in every flop's table made the model about four times slower.
$(BIST_CELLS): $(wildcard $(BIST_KIT)/asap7sc7p5t_*_RVT_*.v) $(BIST_KIT)/empty.v
	mkdir -p $(@D)
	for vt in R L SL; do \
		sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e "s/^\(\s*\)reg notifier;/\1wire notifier = 1'b0;/" \
			$(BIST_KIT)/asap7sc7p5t_*_RVT_*.v $(BIST_KIT)/empty.v; \
	done > $@.part
	mv $@.part $@

# VECTORS
bist-vectors:
	tclsh scripts/bist_vectors.tcl $(BIST_VECTORS)

# The committed vectors must be exactly what the generator writes, because
# they are the file handed to test engineering.
bist-vectors-check:
	mkdir -p $(BIST)
	tclsh scripts/bist_vectors.tcl $(BIST)/generated.vec
	@cmp -s $(BIST)/generated.vec $(BIST_VECTORS) || \
		{ echo "bist-vectors-check: $(BIST_VECTORS) differs from what scripts/bist_vectors.tcl writes"; exit 1; }

# SIMULATION
# The netlists are never prerequisites here, because make would then run the
# flow's own rules for them. The script builds again when the checksum of any
# source has changed.
bist-build: $(BIST_MODELS)
	$(BIST_ENV) BIST_SOURCES="$(BIST_SOURCES)" BIST_CELLS="$(BIST_MODELS)" tclsh scripts/bist_sim.tcl build

bist-sim-top: bist-vectors-check bist-build
	$(BIST_ENV) tclsh scripts/bist_sim.tcl run

# FAULT CASES
# Each case must make the check fail.
BIST_FAULTS := $(BIST)/cases_$(BIST_SOURCE)_$(BIST_SIMULATOR)

define bist_expect_failure
	if $(2) > $(BIST_FAULTS)/$(1).log 2>&1; then \
		echo "bist-sim-cases: $(1) passed, but must fail"; exit 1; \
	else \
		echo "bist-sim-cases: $(1) failed as it must:"; \
		grep -E 'FAIL |cannot read|differs' $(BIST_FAULTS)/$(1).log | head -4; \
	fi
endef

bist-sim-cases: bist-build
	mkdir -p $(BIST_FAULTS)
	awk -f tests/cases/tap_mbist_wrong_instruction.awk $(BIST_VECTORS) > $(BIST_FAULTS)/wrong_instruction.vec
	head -n 300 $(BIST_VECTORS) > $(BIST_FAULTS)/truncated.vec
	@$(call bist_expect_failure,wrong_instruction,$(BIST_ENV) BIST_LOGS=$(BIST_FAULTS) \
		BIST_VECTORS=$(BIST_FAULTS)/wrong_instruction.vec BIST_ONLY=all_pass tclsh scripts/bist_sim.tcl run)
	@$(call bist_expect_failure,fault_read_as_pass,$(BIST_ENV) BIST_LOGS=$(BIST_FAULTS) \
		BIST_ONLY=depth_north BIST_EXPECT_PASS=1 tclsh scripts/bist_sim.tcl run)
	@$(call bist_expect_failure,truncated_vectors,$(BIST_ENV) BIST_LOGS=$(BIST_FAULTS) \
		BIST_VECTORS=$(BIST_FAULTS)/truncated.vec BIST_ONLY=all_pass tclsh scripts/bist_sim.tcl run)
	@$(call bist_expect_failure,watchdog,$(BIST_ENV) BIST_LOGS=$(BIST_FAULTS) \
		BIST_WATCHDOG_US=5 BIST_ONLY=all_pass tclsh scripts/bist_sim.tcl run)
	@$(call bist_expect_failure,timeout,$(BIST_ENV) BIST_LOGS=$(BIST_FAULTS) \
		BIST_TIMEOUT=0.2 BIST_ONLY=all_pass tclsh scripts/bist_sim.tcl run)
	@$(call bist_expect_failure,simulator_error,$(BIST_ENV) BIST_LOGS=$(BIST_FAULTS) \
		BIST_PLUSARGS=+bist_fail_macro=u_macro BIST_ONLY=all_pass tclsh scripts/bist_sim.tcl run)
	@$(call bist_expect_failure,missing_source,$(BIST_ENV) BIST_WORK=$(BIST_FAULTS)/missing_source \
		BIST_SOURCES="$(BIST_FAULTS)/missing.v $(BIST_SOURCES)" BIST_CELLS="$(BIST_MODELS)" \
		tclsh scripts/bist_sim.tcl build)
