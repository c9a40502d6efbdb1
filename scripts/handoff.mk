# HAND-OFF
# The hand-off builds nothing and runs no sign-off. A view that is missing,
# or older than its level's final database, fails it by name.
HANDOFF := build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_TAP_SEQUENCES ?=
PIPE_SDC_DIR ?= $(PIPE)/views
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture mbist

# Each view is three words: its name in the manifest, its file name in the
# hand-off and its source, quoted so that an empty source stays a word.
handoff_view = '$(1)' '$(2)' '$(3)'
handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# SPEF
# The flow extracts each level once with the kit's one rule file and reads
# that SPEF at every corner. Sign-off extracts every corner afresh into its
# own folder, and those are the parasitics that its timing rests on.
handoff_spef = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,spef_$(call handoff_lower,$(corner)),$(1)_$(call handoff_lower,$(corner)).spef,$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(corner).spef))

HANDOFF_PIPE_VIEWS = \
	$(call handoff_view,gds,hsr_pipe.gds,$(PIPE)/6_final.gds) \
	$(call handoff_view,lef,hsr_pipe.lef,$(PIPE)/views/hsr_pipe.lef) \
	$(foreach corner,ss tt ff,$(call handoff_view,lib_$(corner),hsr_pipe_$(corner).lib,$(PIPE)/views/hsr_pipe_$(corner).lib)) \
	$(foreach corner,ss tt ff,$(call handoff_view,clock_$(corner),hsr_pipe_clk_$(corner).txt,$(PIPE)/views/hsr_pipe_clk_$(corner).txt)) \
	$(call handoff_view,netlist,hsr_pipe.v,$(PIPE)/6_final.v) \
	$(call handoff_spef,hsr_pipe) \
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_view,sdc_$(mode),hsr_pipe_$(mode).sdc,$(PIPE_SDC_DIR)/hsr_pipe_$(mode).sdc)) \
	$(call handoff_view,chains,hsr_pipe_chains.txt,$(SIM_PIPE_VIEW))

HANDOFF_TOP_VIEWS = \
	$(call handoff_view,gds,hsr.gds,$(TOP_BUILD)/6_final.gds) \
	$(call handoff_view,lef,hsr.lef,$(TOP_VIEWS_DIR)/hsr.lef) \
	$(foreach corner,ss tt ff,$(call handoff_view,lib_$(corner),hsr_$(corner).lib,$(TOP_VIEWS_DIR)/hsr_$(corner).lib)) \
	$(call handoff_view,netlist,hsr.v,$(TOP_VIEWS_DIR)/hsr.v) \
	$(call handoff_spef,hsr) \
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_view,sdc_$(mode),hsr_$(mode).sdc,$(TOP_VIEWS_DIR)/hsr_$(mode).sdc)) \
	$(call handoff_view,chains,hsr_chains.txt,$(SIM_TOP_VIEW)) \
	$(call handoff_view,tap,$(or $(notdir $(HANDOFF_TAP_SEQUENCES)),tap_sequences),$(HANDOFF_TAP_SEQUENCES)) \
	$(call handoff_view,pins,hsr_pins.txt,flow/hsr/pins.txt) \
	$(call handoff_view,bumps,hsr_bumps.txt,flow/hsr/bumps.txt)

.PHONY: handoff handoff-pipe handoff-top pipe-sdc-views

HANDOFF_PIPE_RUN = bash scripts/handoff.sh hsr_pipe $(HANDOFF)/hsr_pipe $(PIPE)/6_final.odb \
	$(HANDOFF_SIGNOFF)/hsr_pipe/report.json $(HANDOFF_PIPE_VIEWS)
HANDOFF_TOP_RUN = $(if $(HANDOFF_TAP_SEQUENCES),,echo "handoff: hsr: HANDOFF_TAP_SEQUENCES names no file of TAP sequences" >&2;) \
	bash scripts/handoff.sh hsr $(HANDOFF)/hsr $(TOP_BUILD)/6_final.odb \
	$(HANDOFF_SIGNOFF)/hsr/report.json $(HANDOFF_TOP_VIEWS)

# Both levels are collected even when the first fails, so one run names
# every missing view.
handoff:
	@status=0; \
	$(HANDOFF_PIPE_RUN) || status=1; \
	$(HANDOFF_TOP_RUN) || status=1; \
	exit $$status

handoff-pipe:
	@$(HANDOFF_PIPE_RUN)

handoff-top:
	@$(HANDOFF_TOP_RUN)

# PIPE SDC OF EACH MODE
# The unit's mode SDCs are written by make top-views; these are the pipe's.
# Inputs go by absolute path, so make never starts the pipe's flow from here.
PIPE_SDC_DB ?= $(CURDIR)/$(PIPE)/6_final.odb
PIPE_SDC_SPEF ?= $(CURDIR)/$(PIPE)/6_final.spef

pipe-sdc-views: $(foreach mode,$(HANDOFF_MODES),$(PIPE_SDC_DIR)/hsr_pipe_$(mode).sdc)

$(PIPE_SDC_DIR)/hsr_pipe_%.sdc: scripts/views_pipe_sdc.tcl flow/sdc/hsr_pipe_%.sdc flow/sdc/hsr_pipe.sdc \
	    flow/sdc/clocks.tcl $(wildcard $(PIPE_SDC_DB) $(PIPE_SDC_SPEF))
	mkdir -p $(@D)/logs
	rm -f $@
	PIPE_SDC_DB=$(PIPE_SDC_DB) PIPE_SDC_SPEF=$(PIPE_SDC_SPEF) PIPE_SDC_MODE=$* PIPE_SDC_OUT=$@ THREADS=2 \
	    openroad -no_init -no_splash -exit -threads 2 -log $(@D)/logs/sdc_$*.log scripts/views_pipe_sdc.tcl
	test -s $@
