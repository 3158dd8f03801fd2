export DESIGN_NAME = mpr
export DESIGN_NICKNAME = mpr
export PLATFORM = asap7

MPR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export MPR_ROOT

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(MPR_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(MPR_ROOT)/constraints/mpr.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
export CORNER = WC

# LVT gives the flip-flops, the clock tree and most logic. SLVT is kept out of
# synthesis and comes only from timing repair on critical paths.
export ASAP7_USE_VT = LVT SLVT

# The stock adder map (FAx1, HAxp5) gives slow carry chains at 1 GHz.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Modules keep their hierarchy, so cells keep their module's instance path
# and equal registers of different lanes are never merged. Registers with a
# keep attribute are kept as single-bit cells by the canonicalize hook.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(MPR_ROOT)/flow/synth_keep.tcl

# MACROS
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_128x64
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# The flow's final hold on extracted parasitics read 2.4 ps better than
# sign-off's (run r04: +4.7 against +2.3 ps), so hold is repaired to 5 ps
# beyond the specification's 10 ps of uncertainty. The 15 ps used before
# put hold buffers on half of the scan inputs. The die's own clock tree
# leaves it as it is: with the clk pin driven by a ramp of 0 to 60 ps in
# place of the assumed BUFx2, run r10's worst hold stayed at +3.0 ps at FF
# and was +8.3 to +9.3 ps at SS against +4.7 ps (scripts/clock_slew_sweep.py).
export HOLD_SLACK_MARGIN = 5

# RUN
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

# LAYOUT STAGES
include $(MPR_ROOT)/flow/layout.mk
include $(MPR_ROOT)/flow/cts.mk
include $(MPR_ROOT)/flow/route.mk
