# ------------------------------------------------------------------------------
# macros.tcl : partitions and PHY at their planned places
# ------------------------------------------------------------------------------

# Positions are lower-left corners after orientation. The north row stands at
# y 109.968 um, a multiple of the 0.048 um M4 pitch that keeps the spine under
# 12 um, and the bank height is 0.024 um above such a multiple, so bank pins
# meet the top's M4 tracks in every orientation. The DRAM partition's x is a multiple of the M5 pitch for
# its south pins, and the PHY's x puts its M7 pins on the top's M7 tracks.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set plan {
  u_bank2  MX     6.102    0.000
  u_bank0  R0     6.102  109.968
  u_bank1  MY   274.050  109.968
  u_bank3  R180 274.050    0.000
  u_dram   R0   142.080  109.968
  u_phy    R0   152.000    0.000
}

# ------------------------------------------------------------------------------
# Blocks by query
# ------------------------------------------------------------------------------

set planned [dict create]
foreach {name orientation x y} $plan {
  dict set planned $name [list $orientation $x $y]
}

set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend blocks $inst
  }
}
foreach inst $blocks {
  if { ![dict exists $planned [$inst getName]] } {
    utl::error FLW 950 "block [$inst getName] ([[$inst getMaster] getName]) has no planned place"
  }
}
if { [llength $blocks] != [dict size $planned] } {
  utl::error FLW 951 "found [llength $blocks] blocks, planned [dict size $planned]"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

foreach inst $blocks {
  lassign [dict get $planned [$inst getName]] orientation x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# ------------------------------------------------------------------------------
# DLL quarter of the PHY
# ------------------------------------------------------------------------------

# No signal or standard-cell supply may run over the DLL, so M1 to M7 are
# blocked over the PHY's east quarter.
set phy  [$block findInst u_phy]
set box  [$phy getBBox]
set ::dll_box [list [expr {[$box xMax] - [$box getDX] / 4}] [$box yMin] [$box xMax] [$box yMax]]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}$::dll_box
}
utl::info FLW 952 "DLL quarter blocked on M1 to M7: [lmap value $::dll_box {expr {$value / double($dbu)}}] um"
