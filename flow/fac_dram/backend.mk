# ------------------------------------------------------------------------------
# backend.mk : fac_dram settings from the clock tree on
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)

# The buffer SRAMs need 50 ps of input hold at every corner. Their clock
# pins are tapped 60 ps ahead of the registers at SS, about 27 ps at FF,
# which covers half of it and leaves the write paths ample setup.
export MACRO_CLOCK_ADVANCE = fakeram7_64x256 60

include $(PROJECT_DIR)/flow/backend.mk
