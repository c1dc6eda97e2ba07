# ------------------------------------------------------------------------------
# synth.mk : synthesis settings shared by both partitions
# ------------------------------------------------------------------------------

export PLATFORM           = asap7
export DESIGN_NICKNAME    = $(DESIGN_NAME)

# Slow corner throughout, so that synthesis and repair see the sign-off clock.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# The stock FAx1/HAxp5 adder map and ABC's pass inside synth are too slow for
# the SRAM-to-adder path, so both are switched off.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

PLATFORM_MACROS := $(FLOW_HOME)/platforms/asap7
