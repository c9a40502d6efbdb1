# TOP LEVEL STAGES
TOP_BUILD := build/hsr
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_THREADS ?= $(or $(THREADS),8)
# The pipe's views go by absolute path, so make takes them as they stand and
# never runs the pipe's own rules from a top target. make pipe-views renews them.
TOP_PIPE_VIEWS ?= $(CURDIR)/build/hsr_pipe/views
TOP_PIPE_LEF ?= $(TOP_PIPE_VIEWS)/hsr_pipe.lef
TOP_PIPE_LIB ?= $(TOP_PIPE_VIEWS)/hsr_pipe_ss.lib
TOP_PIPE_CHAINS ?= $(TOP_PIPE_VIEWS)/hsr_pipe_chains.txt
TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/asap7/hsr/base
TOP_MODES := flow func shift capture mbist
TOP_SDC := flow/sdc/hsr.sdc $(foreach mode,$(TOP_MODES),flow/sdc/hsr_$(mode).sdc)
TOP_RTL := $(filter-out rtl/hsr_pipe.sv,$(wildcard rtl/*.sv))

TOP_ENV = TOP_PIPE_LEF=$(TOP_PIPE_LEF) TOP_PIPE_LIB=$(TOP_PIPE_LIB) TOP_PIPE_CHAINS=$(TOP_PIPE_CHAINS) \
          TOP_REPORTS=$(TOP_REPORTS) THREADS=$(TOP_THREADS)
TOP_OPENROAD = openroad -no_splash -exit
TOP_LIBS = flow/scripts/top_libs.tcl flow/hsr/settings.tcl $(TOP_PIPE_LEF) $(TOP_PIPE_LIB)

.PHONY: top-synth top-floorplan top-pdn top-place top-groute top-cts top-route top-eco top-cleanup top-eco2 top-cleanup2 top-final top-gds top \
        top-timing top-check top-image top-route-image top-clean top-input-slew
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-groute: $(TOP_BUILD)/5_groute.odb
top-cts: $(TOP_BUILD)/5_cts.odb
top-route: $(TOP_BUILD)/6_2_route.odb
top-eco: $(TOP_BUILD)/6_3_eco.odb
top-cleanup: $(TOP_BUILD)/6_4_clean.odb
top-eco2: $(TOP_BUILD)/6_5_eco2.odb
top-cleanup2: $(TOP_BUILD)/6_6_clean2.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds
top: top-gds
top-image: $(TOP_REPORTS)/place.png
top-route-image: $(TOP_REPORTS)/route.png

flow/hsr/bumps.txt signoff/hsr_bumps.toml &: flow/hsr/make_bumps.tcl
	tclsh $< flow/hsr/bumps.txt signoff/hsr_bumps.toml

# The platform sets DONT_USE_CELLS itself, so the list is repeated here with
# DFFHQx4 added: it has no scan twin, and DFFHQN is swapped for SDFH later.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS rebuilds only on its own inputs' dates, so its results go first.
$(eval $(call stamp,$(TOP_BUILD)/1_synth.inputs,flow/hsr/config.mk flow/hsr/synth_memories.tcl $(TOP_RTL) $(TOP_SDC) $(TOP_PIPE_LEF) $(TOP_PIPE_LIB)))
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.inputs
	mkdir -p $(TOP_REPORTS)
	rm -rf $(TOP_BUILD)/orfs
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/hsr/config.mk \
	    WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs TOP_PIPE_LEF=$(TOP_PIPE_LEF) \
	    TOP_PIPE_LIB=$(TOP_PIPE_LIB) NUM_CORES=$(TOP_THREADS) \
	    DONT_USE_CELLS="$(TOP_DONT_USE)" synth
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/hsr/base/synth_stat.txt $(TOP_REPORTS)/synth_stat.txt

$(eval $(call stamp,$(TOP_BUILD)/2_floorplan.inputs,flow/scripts/top_floorplan.tcl flow/hsr/pins.txt $(TOP_LIBS)))
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/2_floorplan.inputs
	$(TOP_ENV) TOP_NETLIST=$< TOP_OUT=$@ \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/2_floorplan.log flow/scripts/top_floorplan.tcl

$(eval $(call stamp,$(TOP_BUILD)/3_pdn.inputs,flow/scripts/top_pdn.tcl flow/hsr/bumps.txt $(TOP_LIBS)))
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/3_pdn.inputs
	$(TOP_ENV) TOP_DB=$< TOP_OUT=$@ \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/3_pdn.log flow/scripts/top_pdn.tcl

$(eval $(call stamp,$(TOP_BUILD)/4_place.inputs,flow/scripts/top_place.tcl flow/scripts/top_scan_swap.tcl flow/scripts/top_scan_stitch.tcl $(TOP_SDC) $(TOP_PIPE_CHAINS) $(TOP_LIBS)))
$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/4_place.inputs
	$(TOP_ENV) TOP_DB=$< TOP_OUT=$@ TOP_SDC=flow/sdc/hsr_flow.sdc TOP_CHAINS=$(TOP_BUILD)/scan_chains.txt \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/4_place.log flow/scripts/top_place.tcl

# The first global route only measures the strip's overflow. Clocks are still
# ideal, so nothing after it builds on this database.
$(eval $(call stamp,$(TOP_BUILD)/5_groute.inputs,flow/scripts/top_groute.tcl $(TOP_LIBS)))
$(TOP_BUILD)/5_groute.odb: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/5_groute.inputs
	$(TOP_ENV) TOP_DB=$< TOP_OUT=$@ \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/5_groute.log flow/scripts/top_groute.tcl

# CLOCK TREE, ROUTING AND FINAL
# From the tree on, the slow and fast corners are loaded together, each with
# the pipe view of its own corner.
# TOP_REPAIR=0 leaves timing repair out, for a pass on pipe views written
# before the pipe's clock tree.
TOP_REPAIR ?= 1
TOP_LATE_ENV = $(TOP_ENV) TOP_CORNERS="SS FF" TOP_SDC=flow/sdc/hsr_flow.sdc TOP_REPAIR=$(TOP_REPAIR)
TOP_LATE_LIBS = $(TOP_LIBS) flow/scripts/top_clock.tcl flow/scripts/top_scan_order.tcl $(TOP_PIPE_VIEWS)/hsr_pipe_ff.lib \
    $(TOP_PIPE_VIEWS)/hsr_pipe_clk_ss.txt $(TOP_PIPE_VIEWS)/hsr_pipe_clk_ff.txt $(TOP_SDC)

$(eval $(call stamp,$(TOP_BUILD)/5_cts.inputs,flow/scripts/top_cts.tcl $(TOP_LATE_LIBS)))
$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/5_cts.inputs
	$(TOP_LATE_ENV) TOP_DB=$< TOP_OUT=$@ \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/5_cts.log flow/scripts/top_cts.tcl

$(eval $(call stamp,$(TOP_BUILD)/6_1_groute.inputs,flow/scripts/top_route.tcl $(TOP_LATE_LIBS)))
$(TOP_BUILD)/6_1_groute.odb: $(TOP_BUILD)/5_cts.odb $(TOP_BUILD)/6_1_groute.inputs
	$(TOP_LATE_ENV) TOP_DB=$< TOP_OUT=$@ TOP_ROUTE_STEP=global \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/6_1_groute.log flow/scripts/top_route.tcl

$(eval $(call stamp,$(TOP_BUILD)/6_2_route.inputs,flow/scripts/top_route.tcl $(TOP_LATE_LIBS)))
$(TOP_BUILD)/6_2_route.odb: $(TOP_BUILD)/6_1_groute.odb $(TOP_BUILD)/6_2_route.inputs
	$(TOP_LATE_ENV) TOP_DB=$< TOP_OUT=$@ TOP_ROUTE_STEP=detailed \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/6_2_route.log flow/scripts/top_route.tcl

# The last setup and hold misses are repaired on the routed wires' own
# extraction, and only the nets that the repair touched are routed again.
$(eval $(call stamp,$(TOP_BUILD)/6_3_eco.inputs,flow/scripts/top_extract.tcl flow/scripts/top_eco.tcl flow/scripts/eco_procs.tcl flow/scripts/top_droute.tcl $(TOP_LATE_LIBS)))
$(TOP_BUILD)/6_3_eco.odb: $(TOP_BUILD)/6_2_route.odb $(TOP_BUILD)/6_3_eco.inputs
	rm -f $(TOP_REPORTS)/eco_drc_attempts.txt
	TOP_DB=$< TOP_SPEF=$(TOP_BUILD)/6_2_route.spef \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/6_2_extract.log flow/scripts/top_extract.tcl
	$(TOP_LATE_ENV) TOP_DB=$< TOP_SPEF=$(TOP_BUILD)/6_2_route.spef TOP_OUT=$@ \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/6_3_eco.log flow/scripts/top_eco.tcl

# The ECO's route ends with more router markers than the detailed route
# stage left; a bounded route over the whole database starts the router's
# rounds again.
$(eval $(call stamp,$(TOP_BUILD)/6_4_clean.inputs,flow/scripts/top_clean.tcl flow/scripts/top_droute.tcl $(TOP_LATE_LIBS)))
$(TOP_BUILD)/6_4_clean.odb: $(TOP_BUILD)/6_3_eco.odb $(TOP_BUILD)/6_4_clean.inputs
	$(TOP_LATE_ENV) TOP_DB=$< TOP_OUT=$@ TOP_ROUTE_RECORD=$(TOP_REPORTS)/eco_drc_attempts.txt \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/6_4_clean.log flow/scripts/top_clean.tcl

# The first ECO times the buffers that it adds from placement, and they
# carried the worst slews once extracted (381 ps in top_route_8). A second
# pass repairs them on the cleaned database's own extraction, with four
# bounded rounds of routing and then a cleanup pass (top_eco2_try: 160 nets
# routed again, 1,984, 139, 133 and 0 markers, and none after the cleanup).
$(eval $(call stamp,$(TOP_BUILD)/6_5_eco2.inputs,flow/scripts/top_extract.tcl flow/scripts/top_eco.tcl flow/scripts/eco_procs.tcl flow/scripts/top_droute.tcl $(TOP_LATE_LIBS)))
$(TOP_BUILD)/6_5_eco2.odb: $(TOP_BUILD)/6_4_clean.odb $(TOP_BUILD)/6_5_eco2.inputs
	rm -f $(TOP_REPORTS)/eco2_drc_attempts.txt
	TOP_DB=$< TOP_SPEF=$(TOP_BUILD)/6_4_clean.spef \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/6_4_extract.log flow/scripts/top_extract.tcl
	$(TOP_LATE_ENV) TOP_DB=$< TOP_SPEF=$(TOP_BUILD)/6_4_clean.spef TOP_OUT=$@ TOP_STAGE=eco2 TOP_DROUTE_ITERATIONS=3 \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/6_5_eco2.log flow/scripts/top_eco.tcl

$(eval $(call stamp,$(TOP_BUILD)/6_6_clean2.inputs,flow/scripts/top_clean.tcl flow/scripts/top_droute.tcl $(TOP_LATE_LIBS)))
$(TOP_BUILD)/6_6_clean2.odb: $(TOP_BUILD)/6_5_eco2.odb $(TOP_BUILD)/6_6_clean2.inputs
	$(TOP_LATE_ENV) TOP_DB=$< TOP_OUT=$@ TOP_STAGE=clean2 TOP_ROUTE_RECORD=$(TOP_REPORTS)/eco2_drc_attempts.txt \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/6_6_clean2.log flow/scripts/top_clean.tcl

$(eval $(call stamp,$(TOP_BUILD)/6_final.inputs,flow/scripts/top_final.tcl $(TOP_LATE_LIBS)))
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_6_clean2.odb $(TOP_BUILD)/6_final.inputs
	$(TOP_LATE_ENV) TOP_DB=$< TOP_OUT=$@ \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/6_final.log flow/scripts/top_final.tcl

# GDS
# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias. The register file macros inside the pipe have no
# layout of their own, so their cells may stay empty.
TOP_PIPE_GDS ?= $(CURDIR)/build/hsr_pipe/6_final.gds
TOP_KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_KIT_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(eval $(call stamp,$(TOP_BUILD)/hsr_lyt.inputs,$(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_PIPE_LEF)))
$(TOP_BUILD)/hsr.lyt: $(TOP_BUILD)/hsr_lyt.inputs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(TOP_KIT_LEFS) $(TOP_PIPE_LEF) --reference-dir $(TOP_BUILD)

$(eval $(call stamp,$(TOP_BUILD)/6_final_gds.inputs,$(TOP_PIPE_GDS)))
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/hsr.lyt $(TOP_BUILD)/6_final_gds.inputs
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=hsr -rd in_def=$(TOP_BUILD)/6_final.def \
	    -rd in_files="$(TOP_KIT_GDS) $(TOP_PIPE_GDS)" -rd seal_file= -rd layer_map= \
	    -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/hsr.lyt -r $(FLOW_HOME)/util/def2stream.py \
	    > $(TOP_BUILD)/6_final_gds.log 2>&1 || (tail -20 $(TOP_BUILD)/6_final_gds.log; rm -f $@; exit 1)

$(eval $(call stamp,$(TOP_BUILD)/route_png.inputs,flow/scripts/top_image.tcl))
$(TOP_REPORTS)/route.png: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/route_png.inputs
	TOP_DB=$< TOP_IMAGE=$@ TOP_IMAGE_WIRES=1 QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/scripts/top_image.tcl

# Placed timing at SS, one session a mode.
top-timing: $(TOP_BUILD)/4_place.odb
	for mode in $(TOP_MODES); do \
	    $(TOP_ENV) TOP_DB=$< TOP_MODE=$$mode \
	        $(TOP_OPENROAD) -log $(TOP_BUILD)/timing_$$mode.log flow/scripts/top_timing.tcl || exit 1; \
	done

top-check: $(TOP_BUILD)/4_place.odb
	CHECK_LEVEL=hsr CHECK_DB=$< CHECK_NETLIST=$(TOP_BUILD)/1_synth.v CHECK_SETTINGS=flow/hsr/settings.tcl \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/check_floorplan.log scripts/check_floorplan.tcl

$(eval $(call stamp,$(TOP_BUILD)/place_png.inputs,flow/scripts/top_image.tcl))
$(TOP_REPORTS)/place.png: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/place_png.inputs
	TOP_DB=$< TOP_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/scripts/top_image.tcl

top-clean:
	rm -rf $(TOP_BUILD)

# Slew at the pipes' inputs at SS on an extracted database
TOP_SLEW_DB ?= $(TOP_BUILD)/6_final.odb
TOP_SLEW_SPEF ?= $(basename $(TOP_SLEW_DB)).spef
top-input-slew:
	$(TOP_ENV) TOP_DB=$(TOP_SLEW_DB) TOP_SPEF=$(TOP_SLEW_SPEF) TOP_SDC=flow/sdc/hsr_flow.sdc \
	    TOP_SLEW_REPORT=$(TOP_REPORTS)/input_slew_$(notdir $(basename $(TOP_SLEW_DB))).txt \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/input_slew.log flow/scripts/top_input_slew.tcl
