# ------------------------------------------------------------------------------
# fac_dram_macros.tcl : eviction and fill buffer placement
# ------------------------------------------------------------------------------

# Both buffers stand flush with the north edge, back to back and centred over
# the DFI pins of the south edge, so the logic between them and the DFI pins
# gets the south half of the core. The eviction buffer faces west (R0) and
# the fill buffer east (MY), which keeps both pin columns open.

set block     [ord::get_db_block]
set ::dbu     [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set core_top  [expr {[$core yMax] / double($::dbu)}]
lassign $::env(DFI_PIN_SPAN) dfi_low dfi_high

proc macro_named { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 904 "no macro matches $pattern"
}

proc snap { value pitch } {
  return [expr {round($value / $pitch) * $pitch}]
}

set evict [macro_named u_evict.*]
set fill  [macro_named u_fill.*]
set width  [expr {[[$evict getMaster] getWidth] / double($::dbu)}]
set height [expr {[[$evict getMaster] getHeight] / double($::dbu)}]

set centre [snap [expr {($dfi_low + $dfi_high) / 2.0}] 0.054]
set y      [expr {floor(($core_top - $height) / 0.048) * 0.048}]

place_macro -macro_name [$evict getName] -location [list [expr {$centre - $width}] $y] \
  -orientation R0 -exact
place_macro -macro_name [$fill getName] -location [list $centre $y] -orientation MY -exact
$evict setPlacementStatus FIRM
$fill setPlacementStatus FIRM

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/macro_keepout.tcl
