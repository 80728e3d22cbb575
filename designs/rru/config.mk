export DESIGN_NAME = rru
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TECH_DIR ?= $(PROJECT_DIR)/build/tech
include $(TECH_DIR)/vt.mk

# sources
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/rru.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/designs/rru/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# macros
MACROS = fakeram_256x64 fakeram7_256x34 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SYNTH_BLACKBOXES = $(MACROS)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock gates
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth/clock_gate.tcl
export SYNTH_CLOCK_GATE = rru_clock_gate clk enable test_enable gated_clk
export SYNTH_CLOCK_GATE_CELL = ICGx2_ASAP7_75t_R

# mapping
# The kit's adder map (FAx1, HAxp5) left core_clk about 600 ps worse than
# ABC's own adders, so it is left empty. ABC_AREA and hierarchical synthesis
# each lowered the worst core_clk slack on the first full RTL.
export ADDER_MAP_FILE =
# Yosys re-encodes the state machines of rru_ckpt with extra state bits, which
# the sign-off comparison with the RTL could not match (run cts-3), so they
# keep their RTL encoding.
export SYNTH_ARGS = -nofsm
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
