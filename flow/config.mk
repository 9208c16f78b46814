# ------------------------------------------------------------------
# config.mk: ORFS settings for the synthesis of ofd
# ------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ---------------------------------------------------------------- design

export PLATFORM           = asap7
export DESIGN_NAME        = ofd
export DESIGN_NICKNAME    = ofd

LANES                    ?= 8
export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc

# ---------------------------------------------------------------- libraries

# The first Vt named gives the flops, ties and clock buffers. SLVT joins at
# placement, where timing repair swaps it in on the paths that need it.
export CORNER             = WC
export ASAP7_USE_VT       = RVT LVT

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ---------------------------------------------------------------- synthesis

export SYNTH_SCRIPT       = $(PROJECT_DIR)/flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) leaves the lane arithmetic slow at SS, so
# ABC maps the adders from gates.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

# Clock gates need at least this many flops on one enable.
export CLOCK_GATE_MIN_FLOPS = 4
