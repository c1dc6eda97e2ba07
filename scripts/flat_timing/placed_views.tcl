# ------------------------------------------------------------------------------
# placed_views.tcl : netlist and estimated SPEF of a placed level
# ------------------------------------------------------------------------------

# For trial runs of flat timing before routing. The SPEF holds the placement
# estimate from the platform's wire RC, not extracted parasitics.

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(VIEW_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_NETLIST)
