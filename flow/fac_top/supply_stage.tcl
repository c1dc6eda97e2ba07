# ------------------------------------------------------------------------------
# supply_stage.tcl : PHY supply landings on the routed top
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

source [file join [file dirname [info script]] phy_supply.tcl]

write_db $::env(RESULTS_DIR)/5_route.odb
