# ------------------------------------------------------------------------------
# backend.mk : fac_bank settings from the clock tree on
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)

# The data SRAMs' read feeds the adders, so every SRAM clock pin is tapped
# about 100 ps ahead of the registers' mean arrival at SS.
export MACRO_CLOCK_ADVANCE = fakeram_256x128 100 fakeram7_128x64 100

include $(PROJECT_DIR)/flow/backend.mk
