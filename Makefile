FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Runs repeat exactly only at a fixed thread count, so every stage of both
# levels runs at this one count, and the count is part of each stage's stamp.
THREADS ?= 14
export THREADS

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# CONTENT STAMPS
# Each stage waits on the previous stage's result and on a stamp of its own
# sources (scripts, constraints, settings, views), never on the sources'
# dates. The stamp holds the thread count and the SHA-256 of each source and
# is written again only when they change, so a new checkout over a kept build
# folder starts again at the first stage whose inputs changed.
.PHONY: FORCE
FORCE:
STAMP := bash scripts/input_stamp.sh
# $(call stamp,STAMP_FILE,SOURCES) defines the rule of one stamp.
define stamp
$(1): $(2) FORCE
	@$$(STAMP) $$@ "threads $$(THREADS)" $(2)
endef

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command
# line. DFFHQx4 has no scan twin, which leaves DFFHQN for the scan swap.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export DONT_USE

.PHONY: all lib pipe pipe-synth pipe-floorplan pipe-pdn pipe-global pipe-place pipe-timing pipe-views \
	pipe-cts pipe-groute pipe-route pipe-eco pipe-final pipe-views-placed pipe-check ci-pipe clean-pipe
all: pipe-views

# MACRO LIBERTY
MACRO_LIB := build/lib/fakeregfile_128x64.lib

lib: $(MACRO_LIB)

$(eval $(call stamp,build/lib/fakeregfile_128x64.inputs,flow/lib_nopower.tcl $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib))
$(MACRO_LIB): build/lib/fakeregfile_128x64.inputs
	tclsh flow/lib_nopower.tcl $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $@

# PIPE
PIPE := build/hsr_pipe
PIPE_ORFS := $(PIPE)/orfs
PIPE_RESULTS := $(PIPE_ORFS)/results/asap7/hsr_pipe/base
PIPE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hsr_pipe.json"))["files"]))')
PIPE_SDC := flow/sdc/clocks.tcl flow/sdc/hsr_pipe.sdc $(wildcard flow/sdc/hsr_pipe_*.sdc)
PIPE_STAGE := LEVEL=hsr_pipe SETTINGS=flow/hsr_pipe/settings.tcl BUILD_DIR=$(PIPE)
PIPE_COMMON := flow/scripts/libraries.tcl flow/hsr_pipe/settings.tcl $(MACRO_LIB)

pipe: pipe-views
pipe-synth: $(PIPE)/1_synth.v
pipe-floorplan: $(PIPE)/2_floorplan.odb
pipe-pdn: $(PIPE)/3_pdn.odb
pipe-global: $(PIPE)/4_1_global.odb
pipe-place: $(PIPE)/4_place.odb
pipe-cts: $(PIPE)/5_cts.odb
pipe-groute: $(PIPE)/5_1_grt.odb
pipe-route: $(PIPE)/6_route.odb
pipe-eco: $(PIPE)/6_eco.odb
pipe-final: $(PIPE)/6_final.odb $(PIPE)/6_final.gds $(PIPE)/reports/6_final.png
pipe-views: $(PIPE)/views/hsr_pipe.lef $(PIPE)/views/hsr_pipe_ss.lib $(PIPE)/views/hsr_pipe_tt.lib \
	$(PIPE)/views/hsr_pipe_ff.lib $(PIPE)/views/hsr_pipe_chains.txt \
	$(foreach corner,ss tt ff,$(PIPE)/views/hsr_pipe_clk_$(corner).txt)

flow/hsr_pipe/pins.txt: flow/hsr_pipe/make_pins.tcl
	tclsh $< $@

$(eval $(call stamp,$(PIPE)/1_synth.inputs,designs/hsr_pipe.json $(PIPE_RTL) flow/hsr_pipe/config.mk $(PIPE_SDC) $(MACRO_LIB)))
$(PIPE)/1_synth.v: $(PIPE)/1_synth.inputs
	mkdir -p $(PIPE)/reports $(PIPE)/logs
	rm -f $(PIPE_RESULTS)/1_*
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/hsr_pipe/config.mk \
		WORK_HOME=$(CURDIR)/$(PIPE_ORFS) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
		$(CURDIR)/$(PIPE_RESULTS)/1_2_yosys.v
	cp $(PIPE_ORFS)/reports/asap7/hsr_pipe/base/synth_stat.txt $(PIPE)/reports/1_synth_stat.txt
	cp $(PIPE_RESULTS)/1_2_yosys.v $@

$(eval $(call stamp,$(PIPE)/2_floorplan.inputs,flow/scripts/floorplan.tcl flow/hsr_pipe/pins.txt $(PIPE_COMMON)))
$(PIPE)/2_floorplan.odb: $(PIPE)/1_synth.v $(PIPE)/2_floorplan.inputs
	$(PIPE_STAGE) $(OPENROAD) -log $(PIPE)/logs/2_floorplan.log flow/scripts/floorplan.tcl

$(eval $(call stamp,$(PIPE)/3_pdn.inputs,flow/scripts/pdn.tcl $(PIPE_COMMON)))
$(PIPE)/3_pdn.odb: $(PIPE)/2_floorplan.odb $(PIPE)/3_pdn.inputs
	$(PIPE_STAGE) $(OPENROAD) -log $(PIPE)/logs/3_pdn.log flow/scripts/pdn.tcl

$(eval $(call stamp,$(PIPE)/4_1_global.inputs,flow/scripts/global_place.tcl flow/scripts/scan_swap.tcl \
	flow/scripts/scan_stitch.tcl $(PIPE_SDC) $(PIPE_COMMON)))
$(PIPE)/4_1_global.odb: $(PIPE)/3_pdn.odb $(PIPE)/4_1_global.inputs
	$(PIPE_STAGE) $(OPENROAD) -log $(PIPE)/logs/4_1_global.log flow/scripts/global_place.tcl

$(eval $(call stamp,$(PIPE)/4_place.inputs,flow/scripts/place.tcl flow/scripts/layout_image.py $(PIPE_SDC) $(PIPE_COMMON)))
$(PIPE)/4_place.odb: $(PIPE)/4_1_global.odb $(PIPE)/4_place.inputs
	$(PIPE_STAGE) $(OPENROAD) -log $(PIPE)/logs/4_place.log flow/scripts/place.tcl
	IMAGE_DEF=$(PIPE)/4_place.def IMAGE_PNG=$(PIPE)/reports/4_place.png klayout -zz -r flow/scripts/layout_image.py

# CLOCK TREE, ROUTING AND FILL
$(eval $(call stamp,$(PIPE)/5_cts.inputs,flow/scripts/cts.tcl $(PIPE_SDC) $(PIPE_COMMON)))
$(PIPE)/5_cts.odb: $(PIPE)/4_place.odb $(PIPE)/5_cts.inputs
	$(PIPE_STAGE) $(OPENROAD) -log $(PIPE)/logs/5_cts.log flow/scripts/cts.tcl

$(eval $(call stamp,$(PIPE)/5_1_grt.inputs,flow/scripts/route.tcl $(PIPE_SDC) $(PIPE_COMMON)))
$(PIPE)/5_1_grt.odb: $(PIPE)/5_cts.odb $(PIPE)/5_1_grt.inputs
	$(PIPE_STAGE) ROUTE_STEP=global $(OPENROAD) -log $(PIPE)/logs/5_1_grt.log flow/scripts/route.tcl

$(eval $(call stamp,$(PIPE)/6_route.inputs,flow/scripts/route.tcl $(PIPE_COMMON)))
$(PIPE)/6_route.odb: $(PIPE)/5_1_grt.odb $(PIPE)/6_route.inputs
	$(PIPE_STAGE) ROUTE_STEP=detailed $(OPENROAD) -log $(PIPE)/logs/6_route.log flow/scripts/route.tcl

# The ECO extracts in a session of its own, since extraction drops the
# router's patches from the database, and routes only the nets it changed.
$(eval $(call stamp,$(PIPE)/6_eco.inputs,flow/scripts/top_extract.tcl flow/scripts/eco.tcl \
	flow/scripts/eco_procs.tcl flow/scripts/top_droute.tcl $(PIPE_SDC) $(PIPE_COMMON)))
$(PIPE)/6_eco.odb: $(PIPE)/6_route.odb $(PIPE)/6_eco.inputs
	TOP_DB=$< TOP_SPEF=$(PIPE)/6_route.spef $(OPENROAD) -log $(PIPE)/logs/6_extract.log flow/scripts/top_extract.tcl
	$(PIPE_STAGE) ECO_SPEF=$(PIPE)/6_route.spef $(OPENROAD) -log $(PIPE)/logs/6_eco.log flow/scripts/eco.tcl

$(eval $(call stamp,$(PIPE)/6_final.inputs,flow/scripts/final.tcl flow/scripts/eco_procs.tcl $(PIPE_SDC) $(PIPE_COMMON)))
$(PIPE)/6_final.odb: $(PIPE)/6_eco.odb $(PIPE)/6_final.inputs
	$(PIPE_STAGE) $(OPENROAD) -log $(PIPE)/logs/6_final.log flow/scripts/final.tcl

# The layer file names its LEFs relative to the DEF's folder, so it is
# written there. The macro has no GDS and stays an empty cell.
PIPE_GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
PIPE_GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
	asap7sc7p5t_28_SL_220121a.gds)

$(PIPE)/6_final.gds: $(PIPE)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(PIPE)/klayout.lyt --lef-files $(PIPE_GDS_LEFS) --reference-dir $(PIPE)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=hsr_pipe -rd in_def=$(PIPE)/6_final.def \
		-rd in_files="$(PIPE_GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(PIPE)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(PIPE)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(PIPE)/logs/6_gds.log; rm -f $@; exit 1; }

$(eval $(call stamp,$(PIPE)/reports/6_final_png.inputs,flow/scripts/layout_image.py))
$(PIPE)/reports/6_final.png: $(PIPE)/6_final.odb $(PIPE)/reports/6_final_png.inputs
	IMAGE_DEF=$(PIPE)/6_final.def IMAGE_PNG=$@ klayout -zz -r flow/scripts/layout_image.py

# Timing of the placed pipe at SS, one session a mode.
MODES := flow func shift capture mbist
pipe-timing: $(PIPE)/4_place.odb
	for mode in $(MODES); do \
		$(PIPE_STAGE) STAGE_DB=$(PIPE)/4_place.odb MODE=$$mode $(OPENROAD) \
			-log $(PIPE)/logs/timing_$$mode.log flow/scripts/timing.tcl || exit 1; \
	done

# VIEWS
# One session a corner: with several corners loaded, every view gets the slow
# clock to output.
$(eval $(call stamp,$(PIPE)/views.inputs,flow/scripts/views.tcl flow/scripts/views_min_arcs.tcl $(PIPE_SDC) $(PIPE_COMMON)))
$(PIPE)/views/hsr_pipe_%.lib: $(PIPE)/6_final.odb $(PIPE)/views.inputs
	mkdir -p $(@D)
	$(PIPE_STAGE) VIEW_CORNER=$* $(OPENROAD) -log $(PIPE)/logs/views_$*.log flow/scripts/views.tcl

$(PIPE)/views/hsr_pipe.lef: $(PIPE)/views/hsr_pipe_ss.lib

# Each session writes the pipe's clk arrivals beside its view.
$(PIPE)/views/hsr_pipe_clk_%.txt: $(PIPE)/views/hsr_pipe_%.lib ;

$(PIPE)/views/hsr_pipe_chains.txt: $(PIPE)/6_final.odb
	mkdir -p $(@D)
	cp $(PIPE)/scan_chains.txt $@

# Views of the placed pipe, for the top's placement in CI.
PIPE_PLACED_VIEWS := $(PIPE)/views_placed
pipe-views-placed: $(PIPE)/4_place.odb flow/scripts/views.tcl flow/scripts/views_min_arcs.tcl $(PIPE_SDC) $(PIPE_COMMON)
	mkdir -p $(PIPE_PLACED_VIEWS)
	for corner in ss tt ff; do \
		$(PIPE_STAGE) VIEW_CORNER=$$corner VIEW_DB=$(PIPE)/4_place.odb VIEW_SPEF=none VIEW_DIR=$(PIPE_PLACED_VIEWS) \
			$(OPENROAD) -log $(PIPE)/logs/views_placed_$$corner.log flow/scripts/views.tcl || exit 1; \
	done
	cp $(PIPE)/scan_chains.txt $(PIPE_PLACED_VIEWS)/hsr_pipe_chains.txt

# CHECKS
# ci-pipe runs the pipe through global placement and stops on an unconstrained
# endpoint, an SDC name that matches nothing, a misplaced macro, a keep-out,
# pin or layer off target, unbalanced chains, or an unconnected supply.
PIPE_CHECK := CHECK_LEVEL=hsr_pipe CHECK_NETLIST=$(PIPE)/1_synth.v CHECK_SETTINGS=flow/hsr_pipe/settings.tcl

# An endpoint fails only when every mode leaves it unconstrained.
ci-pipe: $(PIPE)/4_1_global.odb
	for mode in $(MODES); do \
		$(PIPE_STAGE) STAGE_DB=$(PIPE)/4_1_global.odb MODE=$$mode $(OPENROAD) \
			-log $(PIPE)/logs/ci_constraints_$$mode.log flow/scripts/timing.tcl || exit 1; \
	done
	sort $(foreach mode,$(MODES),$(PIPE)/reports/4_1_global_unconstrained_$(mode).txt) | uniq -c \
		| awk '$$1 == $(words $(MODES)) {print "unconstrained in every mode: " $$2; found = 1} END {exit found}'
	$(PIPE_CHECK) CHECK_DB=$(PIPE)/4_1_global.odb CHECK_CHAINS=$(PIPE)/scan_chains.txt \
		$(OPENROAD) -log $(PIPE)/logs/ci_floorplan.log scripts/check_floorplan.tcl

pipe-check: $(PIPE)/4_place.odb
	$(PIPE_CHECK) CHECK_DB=$(PIPE)/4_place.odb CHECK_CHAINS=$(PIPE)/scan_chains.txt \
		$(OPENROAD) -log $(PIPE)/logs/check_floorplan.log scripts/check_floorplan.tcl

clean-pipe:
	rm -rf $(PIPE)

-include flow/hsr/hsr.mk
-include scripts/checks_sim.mk
-include scripts/checks_analysis.mk
-include scripts/views_top.mk
-include scripts/checks_bist.mk
-include scripts/handoff.mk

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash scripts/ci.sh

# SIGN-OFF
# Both levels from synthesis to GDS, the sign-off command at each level and
# the project's own checks, in build/signoff_all. It takes hours.
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
