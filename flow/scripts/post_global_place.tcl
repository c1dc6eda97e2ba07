# ------------------------------------------------------------------------------
# post_global_place.tcl : scan and supplies after global placement
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Port, timing-driven and scan-out buffers are added without supply
# connections.
global_connect
estimate_parasitics -placement
