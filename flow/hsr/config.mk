export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = hsr
export DESIGN_NICKNAME = hsr

# Every RTL file but the pipe's own top goes in, package first. slang
# elaborates only what hsr instantiates, and hsr_pipe comes in as a black box
# from its Liberty view below.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/hsr_pkg.sv \
    $(filter-out %/hsr_pkg.sv %/hsr_pipe.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/hsr_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# PIPE VIEWS
TOP_PIPE_LEF ?= $(PROJECT_DIR)/build/hsr_pipe/views/hsr_pipe.lef
TOP_PIPE_LIB ?= $(PROJECT_DIR)/build/hsr_pipe/views/hsr_pipe_ss.lib
export ADDITIONAL_LEFS = $(TOP_PIPE_LEF)
export ADDITIONAL_LIBS = $(TOP_PIPE_LIB)

# SYNTHESIS
# LVT first, so flops and clock buffers are LVT. No adder map and -noabc are
# the settings that reach 1 GHz on this kit at this size.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0

# Every flop keeps its RTL name and encoding, by which the sign-off
# equivalence checks pair registers. So -nofsm leaves state registers as
# written, and the hook maps the small arrays to flops word by word.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/hsr/synth_memories.tcl
