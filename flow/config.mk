PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = edt_wheel
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/platform/asap7_7m

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/edt_wheel.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1241

# macros, whose Liberty is typical only and serves both corners
MACROS = fakeram7_2048x39 fakeram_256x64 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# LVT comes first, so flops and clock buffers are LVT, and SLVT stays a minority that ABC takes for speed
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
