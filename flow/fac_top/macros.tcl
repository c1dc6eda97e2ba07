# ------------------------------------------------------------------------------
# macros.tcl : partitions and PHY at their planned places
# ------------------------------------------------------------------------------

# Positions are lower-left corners after orientation. Bank x values are on
# the 0.054 um site grid and leave every channel just under 12 um. The south
# banks stand 6 um above the die edge, which gives the ring-stop region beside
# the PHY 6 um more rows. Both rows start on a multiple of the 0.048 um M4
# pitch, and the bank height is 0.024 um above such a multiple, so bank pins
# meet the top's M4 tracks in every orientation. The DRAM partition's x is a
# multiple of the M5 pitch for its south pins, and the PHY's x is a multiple
# of the M7 pitch for its DFI pins, centred on the die within 0.02 um.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set plan {
  u_bank2  MX    11.988    6.000
  u_bank0  R0    11.988  115.968
  u_bank1  MY   270.918  115.968
  u_bank3  R180 270.918    6.000
  u_dram   R0   131.952  115.968
  u_phy    R0   145.472    0.000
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
