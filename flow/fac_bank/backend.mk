# ------------------------------------------------------------------------------
# backend.mk : fac_bank settings from the clock tree on
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)

# The data SRAMs' read feeds the adders, so their clock pins are tapped
# about 100 ps ahead of the registers' mean arrival at SS.
export SRAM_CLOCK_ADVANCE = 100

include $(PROJECT_DIR)/flow/backend.mk
