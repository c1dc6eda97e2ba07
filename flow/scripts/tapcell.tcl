# ------------------------------------------------------------------------------
# tapcell.tcl : row cutting, end caps and well taps
# ------------------------------------------------------------------------------

# Rows are cut back by the macro keep-out first, so that taps and end caps
# follow the shortened rows beside and below the SRAMs.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ------------------------------------------------------------------------------
# Short rows
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] < 2.0 * $dbu } {
    incr short
  }
}
utl::info FLW 920 "rows: [llength [$block getRows]], shorter than 2 um: $short"
