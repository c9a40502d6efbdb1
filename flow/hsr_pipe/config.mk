export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = hsr_pipe
export DESIGN_NICKNAME = hsr_pipe

# The pipe's file list is the one that sign-off reads, package first.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/hsr_pipe.json))
export SYNTH_HDL_FRONTEND = slang
# The scanner's bitmap loops unroll 8,192 times, past slang's default of 4,000.
export SYNTH_SLANG_ARGS = --unroll-limit=65536
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/hsr_pipe_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PROJECT_DIR)/build/lib/fakeregfile_128x64.lib

# SYNTHESIS
# LVT is named first, so flops and clock buffers are LVT. Adders are mapped
# without the platform's FAx1 and HAxp5 map, which is slow at 1 GHz.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_MINIMUM_KEEP_SIZE ?= 0
