# ------------------------------------------------------------------------------
# tapcell.tcl : PHY halo, then row cutting and well taps
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# PHY placement halo
# ------------------------------------------------------------------------------

# The PHY keeps 10 um free of standard cells on every side. Rows are cut
# here, since the shared tap script applies one halo to every block.
set halo [expr {round(10.0 * $dbu)}]
set box  [[$block findInst u_phy] getBBox]
set keep_low_x  [expr {[$box xMin] - $halo}]
set keep_high_x [expr {[$box xMax] + $halo}]
set keep_low_y  [expr {[$box yMin] - $halo}]
set keep_high_y [expr {[$box yMax] + $halo}]

set cut 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if { [$row_box yMax] <= $keep_low_y || [$row_box yMin] >= $keep_high_y ||
       [$row_box xMax] <= $keep_low_x || [$row_box xMin] >= $keep_high_x } {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set name       [$row getName]
  set orient     [$row getOrient]
  set spacing    [$row getSpacing]
  set west_sites [expr {($keep_low_x - $origin_x) / $site_width}]
  set east_x     [expr {$origin_x + int(ceil(($keep_high_x - $origin_x) / double($site_width))) * $site_width}]
  set east_sites [expr {([$row_box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
  }
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $spacing
  }
  incr cut
}
utl::info FLW 955 "PHY halo: $cut rows cut"

# ------------------------------------------------------------------------------
# Bottom row
# ------------------------------------------------------------------------------

# The rail of the lowest row lies on the die edge, where the grid loses its
# vias, so that row is removed.
set bottom [[$block getCoreArea] yMin]
set removed 0
foreach row [$block getRows] {
  if { [lindex [$row getOrigin] 1] == $bottom } {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 956 "bottom row: $removed segments removed"

# ------------------------------------------------------------------------------
# Rows around the partitions, end caps and taps
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/tapcell.tcl
