# ------------------------------------------------------------------------------
# place.mk : fac_top placement settings
# ------------------------------------------------------------------------------

include $(PROJECT_DIR)/flow/place.mk

export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(TOP_FLOW)/fence_release.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

# Repair buffers on long wires can land over a partition, 30 um or more from
# the nearest free row, so the legaliser may move cells further than usual.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1500 400}
