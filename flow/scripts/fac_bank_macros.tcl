# ------------------------------------------------------------------------------
# fac_bank_macros.tcl : data and tag SRAM placement
# ------------------------------------------------------------------------------

# The data SRAMs stand flush with the north edge along the west side and the
# tag SRAM follows them, all mirrored (MY) so that their pins face east into
# the logic. Origins are snapped to the 0.048 um M4 pitch in y, so the SRAM
# pins stay on the block's M4 tracks, and to the 0.054 um site in x.

set block     [ord::get_db_block]
set ::dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set ::core_top  [expr {[$core yMax] / double($::dbu)}]
set core_left [expr {[$core xMin] / double($::dbu)}]
set channel   10.0

proc macro_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap { value pitch } {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc place_north { inst x } {
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($::dbu)}]
  set y [snap [expr {$::core_top - $height}] 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  return [expr {$x + [$master getWidth] / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# Data SRAMs, west to east
# ------------------------------------------------------------------------------

set data_srams [macro_of fakeram_256x128]
if { [llength $data_srams] != 2 } {
  utl::error FLW 902 "expected two fakeram_256x128, found [llength $data_srams]"
}

set x $core_left
foreach inst $data_srams {
  set east [place_north $inst $x]
  set x [snap [expr {$east + $channel}] 0.054]
}

# ------------------------------------------------------------------------------
# Tag SRAM, east of the data SRAMs
# ------------------------------------------------------------------------------

set tag_srams [macro_of fakeram7_128x64]
if { [llength $tag_srams] != 1 } {
  utl::error FLW 903 "expected one fakeram7_128x64, found [llength $tag_srams]"
}
place_north [lindex $tag_srams 0] $x

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/macro_keepout.tcl
