# ------------------------------------------------------------------------------
# floorplan.mk : floorplan, power grid and tap settings
# ------------------------------------------------------------------------------

export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/$(DESIGN_NAME)_macros.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl

# The macro placer still checks fixed macros against the core with this halo,
# so it is kept to the row keep-out rather than the platform's 10 um.
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
