# HAND-OFF VIEWS OF THE UNIT
# Inputs go by absolute path, so make takes the top's final database as it
# stands and never starts the top's flow from here. TOP_VIEWS_SPEF=none
# estimates the top's wires from the global route kept in the database, for
# a top that is not yet routed, and the view is then hsr_estimated.spef.
TOP_VIEWS_DB ?= $(CURDIR)/build/hsr/6_final.odb
TOP_VIEWS_NETLIST ?= $(CURDIR)/build/hsr/6_final.v
TOP_VIEWS_SPEF ?= $(CURDIR)/build/hsr/6_final.spef
TOP_VIEWS_PIPE ?= $(or $(TOP_PIPE_VIEWS),$(CURDIR)/build/hsr_pipe/views)
TOP_VIEWS_LIB_SDC ?= flow/sdc/hsr_flow.sdc
TOP_VIEWS_DIR ?= build/hsr/views
TOP_VIEWS_THREADS ?= 2

TOP_VIEW_MODES := func shift capture mbist
TOP_VIEW_CORNERS := ss tt ff
TOP_VIEW_PARASITICS := $(TOP_VIEWS_DIR)/$(if $(filter none,$(TOP_VIEWS_SPEF)),hsr_estimated.spef,hsr.spef)
TOP_VIEW_FILES := $(TOP_VIEWS_DIR)/hsr.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS_DIR)/hsr_$(corner).lib) \
	$(TOP_VIEWS_DIR)/hsr.v $(TOP_VIEW_PARASITICS) $(foreach mode,$(TOP_VIEW_MODES),$(TOP_VIEWS_DIR)/hsr_$(mode).sdc)
TOP_VIEW_SDC := flow/sdc/hsr.sdc $(TOP_VIEWS_LIB_SDC) $(foreach mode,$(TOP_VIEW_MODES),flow/sdc/hsr_$(mode).sdc)
TOP_VIEW_LIBS := flow/scripts/top_libs.tcl flow/hsr/settings.tcl $(wildcard $(TOP_VIEWS_PIPE)/hsr_pipe_*.lib)
TOP_VIEW_RUN = TOP_VIEW_DB=$(TOP_VIEWS_DB) TOP_VIEW_DIR=$(TOP_VIEWS_DIR) TOP_VIEW_SPEF=$(TOP_VIEW_PARASITICS) \
	TOP_VIEW_SDC=$(TOP_VIEWS_LIB_SDC) TOP_PIPE_LIB=$(TOP_VIEWS_PIPE)/hsr_pipe_ss.lib THREADS=$(TOP_VIEWS_THREADS) \
	openroad -no_init -no_splash -exit -threads $(TOP_VIEWS_THREADS)

.PHONY: top-views
top-views: $(TOP_VIEW_FILES)
	@ls -l $^

$(TOP_VIEWS_DIR)/hsr.lef: scripts/views_top.tcl $(wildcard $(TOP_VIEWS_DB))
	mkdir -p $(@D)/logs
	rm -f $@
	TOP_VIEW=lef $(TOP_VIEW_RUN) -log $(@D)/logs/lef.log scripts/views_top.tcl
	test -s $@

# The netlist holds the pipes as cells, which their own views describe.
$(TOP_VIEWS_DIR)/hsr.v: $(wildcard $(TOP_VIEWS_NETLIST))
	mkdir -p $(@D)
	rm -f $@
	@test -r $(TOP_VIEWS_NETLIST) || { echo "top-views: cannot read $(TOP_VIEWS_NETLIST)"; exit 1; }
	@! grep -q '^module hsr_pipe\b' $(TOP_VIEWS_NETLIST) || { echo "top-views: $(TOP_VIEWS_NETLIST) defines hsr_pipe"; exit 1; }
	@test "$$(grep -c '^ *hsr_pipe u_pipe[0-7] ' $(TOP_VIEWS_NETLIST))" -eq 8 \
	    || { echo "top-views: $(TOP_VIEWS_NETLIST) does not hold the 8 pipes"; exit 1; }
	cp $(TOP_VIEWS_NETLIST) $@

$(TOP_VIEWS_DIR)/hsr.spef: $(wildcard $(TOP_VIEWS_SPEF))
	mkdir -p $(@D)
	rm -f $@
	@test -s $(TOP_VIEWS_SPEF) || { echo "top-views: cannot read $(TOP_VIEWS_SPEF)"; exit 1; }
	@head -3 $(TOP_VIEWS_SPEF) | grep -q '^\*DESIGN "hsr"' || { echo "top-views: $(TOP_VIEWS_SPEF) is not the SPEF of hsr"; exit 1; }
	cp $(TOP_VIEWS_SPEF) $@

$(TOP_VIEWS_DIR)/hsr_estimated.spef: scripts/views_top.tcl $(TOP_VIEW_LIBS) $(wildcard $(TOP_VIEWS_DB))
	mkdir -p $(@D)/logs
	rm -f $@
	TOP_VIEW=spef TOP_VIEW_CORNER=ss $(TOP_VIEW_RUN) -log $(@D)/logs/spef.log scripts/views_top.tcl
	test -s $@

# One session a corner: with several corners loaded, every view gets the slow
# clock to output.
$(TOP_VIEWS_DIR)/hsr_%.lib: scripts/views_top.tcl $(TOP_VIEW_PARASITICS) $(TOP_VIEW_SDC) $(TOP_VIEW_LIBS) \
	    $(wildcard $(TOP_VIEWS_DB))
	mkdir -p $(@D)/logs
	rm -f $@
	TOP_VIEW=lib TOP_VIEW_CORNER=$* $(TOP_VIEW_RUN) -log $(@D)/logs/lib_$*.log scripts/views_top.tcl
	test -s $@

$(TOP_VIEWS_DIR)/hsr_%.sdc: scripts/views_top.tcl $(TOP_VIEW_PARASITICS) $(TOP_VIEW_SDC) $(TOP_VIEW_LIBS) \
	    $(wildcard $(TOP_VIEWS_DB))
	mkdir -p $(@D)/logs
	rm -f $@
	TOP_VIEW=sdc TOP_VIEW_CORNER=ss TOP_VIEW_MODE=$* $(TOP_VIEW_RUN) -log $(@D)/logs/sdc_$*.log scripts/views_top.tcl
	test -s $@
