# ------------------------------------------------------------------------------
# post_global_place.tcl : supplies and scan after global placement
# ------------------------------------------------------------------------------

# Port and timing-driven buffers are added without supply connections.
global_connect

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
estimate_parasitics -placement
