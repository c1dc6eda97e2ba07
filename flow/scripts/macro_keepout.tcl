# ------------------------------------------------------------------------------
# macro_keepout.tcl : hard placement blockage around each macro
# ------------------------------------------------------------------------------

# Row cutting keeps legalised cells out of the keep-out, but global placement
# sees only blockages, and a cell left there moves far in legalisation.
set keepout_block [ord::get_db_block]
set keepout_dbu [$keepout_block getDbUnitsPerMicron]
set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $keepout_dbu)}]
set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $keepout_dbu)}]
set keepout_core [$keepout_block getCoreArea]

foreach inst [$keepout_block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $keepout_block \
    [expr {int(max([$keepout_core xMin], [$box xMin] - $keepout_x))}] \
    [expr {int(max([$keepout_core yMin], [$box yMin] - $keepout_y))}] \
    [expr {int(min([$keepout_core xMax], [$box xMax] + $keepout_x))}] \
    [expr {int(min([$keepout_core yMax], [$box yMax] + $keepout_y))}]
}
