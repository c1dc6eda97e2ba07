# ------------------------------------------------------------------------------
# cts_prepare.tcl : top tree preparation and legalisation reach
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/cts_prepare.tcl

# The stage legalises with the placer's default reach of 500 sites and 100
# rows. The tree builder left a buffer beyond that reach from any free row
# after the tree (run 036, clkload498 in the west spine) and the common
# repair one after it (run 035), each a DPL-0036 stop, so every
# legalisation of the stage gets the reach of the top's global-routing
# repair.
rename detailed_placement detailed_placement_default
proc detailed_placement { args } {
  detailed_placement_default -max_displacement {1500 400} {*}$args
}
