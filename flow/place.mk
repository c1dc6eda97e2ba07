# ------------------------------------------------------------------------------
# place.mk : placement settings
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_repair.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
