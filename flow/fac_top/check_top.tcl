# ------------------------------------------------------------------------------
# check_top.tcl : partition tracks, bumps and DLL supply of the floorplan
# ------------------------------------------------------------------------------

# TOP_CHECK_BREAK injects one fault into this session only, to show that the
# matching check fails: track (u_bank0 raised by half an M4 pitch) or bump
# (the first VDD bump moved 5 um east, onto a VSS strap).

set check_break [expr {[info exists ::env(TOP_CHECK_BREAK)] ? $::env(TOP_CHECK_BREAK) : ""}]
set failures    {}

read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m4    [$tech findLayer M4]

proc overlaps { box low_x low_y high_x high_y } {
  return [expr {[$box xMin] < $high_x && [$box xMax] > $low_x &&
                [$box yMin] < $high_y && [$box yMax] > $low_y}]
}

# ------------------------------------------------------------------------------
# Partition pins on the top's M4 tracks
# ------------------------------------------------------------------------------

if { $check_break == "track" } {
  set bank [$block findInst u_bank0]
  $bank setPlacementStatus PLACED
  lassign [$bank getLocation] x y
  $bank setLocation $x [expr {$y + round(0.024 * $dbu)}]
}

set grid [$block findTrackGrid $m4]
lassign [$grid getGridPatternY 0] track_origin track_count track_step

set checked 0
set off_track 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fac_bank" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { $layer != $m4 } {
        continue
      }
      incr checked
      set center [expr {([$rect yMin] + [$rect yMax]) / 2}]
      if { ($center - $track_origin) % $track_step != 0 } {
        incr off_track
        if { $off_track <= 5 } {
          puts "off track: [$inst getName]/[[$iterm getMTerm] getName] at y [expr {$center / double($dbu)}] um"
        }
      }
    }
  }
  puts "TOPCHECK [$inst getName] [$inst getOrient]"
}
if { $checked == 0 } {
  lappend failures "tracks: no bank pins on M4 found"
} elseif { $off_track > 0 } {
  lappend failures "tracks: $off_track of $checked bank M4 pins off the top's M4 tracks"
} else {
  puts "TOPCHECK tracks: $checked bank M4 pins on the top's M4 tracks in all placements"
}

# ------------------------------------------------------------------------------
# Bumps on straps of their own net
# ------------------------------------------------------------------------------

set bumps {}
set stream [open $::env(TOP_BUMPS)]
foreach line [split [read $stream] "\n"] {
  if { $line == "" || [string index $line 0] == "#" || [string match net,* $line] } {
    continue
  }
  lappend bumps [split $line ,]
}
close $stream
if { $check_break == "bump" } {
  lassign [lindex $bumps 0] net_name layer x y
  lset bumps 0 [list $net_name $layer [expr {$x + 5.0}] $y]
}

set missed 0
foreach bump $bumps {
  lassign $bump net_name layer_name x y
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  set found 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getName] == $layer_name &&
           [$sbox xMin] <= $point_x && $point_x <= [$sbox xMax] &&
           [$sbox yMin] <= $point_y && $point_y <= [$sbox yMax] } {
        set found 1
        break
      }
    }
    if { $found } {
      break
    }
  }
  if { !$found } {
    incr missed
    if { $missed <= 5 } {
      puts "bump off its net: $net_name $layer_name $x $y"
    }
  }
}
if { $missed > 0 } {
  lappend failures "bumps: $missed of [llength $bumps] bumps not on a $layer_name strap of their net"
} else {
  puts "TOPCHECK bumps: [llength $bumps] bumps on straps of their own nets"
}

# ------------------------------------------------------------------------------
# DLL supply
# ------------------------------------------------------------------------------

set phy     [$block findInst u_phy]
set phy_box [$phy getBBox]
set quarter [list [expr {[$phy_box xMax] - [$phy_box getDX] / 4}] [$phy_box yMin] [$phy_box xMax] [$phy_box yMax]]
set dll_net [$block findNet VDDDLL]

set dll_pins [lmap iterm [$dll_net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
if { $dll_pins != "u_phy/VDDDLL" } {
  lappend failures "VDDDLL: connects $dll_pins"
}
foreach swire [$dll_net getSWires] {
  foreach sbox [$swire getWires] {
    if { [$sbox xMin] < [lindex $quarter 0] || [$sbox xMax] > [lindex $quarter 2] ||
         [$sbox yMin] < [lindex $quarter 1] || [$sbox yMax] > [lindex $quarter 3] } {
      lappend failures "VDDDLL: a shape leaves the DLL quarter"
      break
    }
  }
}

set over_quarter 0
set over_phy 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      set layer_name [[$sbox getTechLayer] getName]
      if { [lsearch {M8 M9} $layer_name] >= 0 && [overlaps $sbox {*}$quarter] } {
        incr over_quarter
      }
      if { $layer_name == "M8" && [overlaps $sbox [$phy_box xMin] [$phy_box yMin] [$phy_box xMax] [$phy_box yMax]] } {
        incr over_phy
      }
    }
  }
}
if { $over_quarter > 0 } {
  lappend failures "cut-out: $over_quarter VDD or VSS shapes on M8 or M9 over the DLL quarter"
}
if { $over_phy > 0 } {
  lappend failures "PHY: $over_phy top M8 shapes over the PHY"
}
if { $over_quarter == 0 && $over_phy == 0 && $dll_pins == "u_phy/VDDDLL" } {
  puts "TOPCHECK DLL: VDDDLL on u_phy only, no VDD or VSS over the quarter, no top M8 over the PHY"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "TOPCHECK FAIL $failure"
  }
  exit 1
}
puts "TOPCHECK PASS tracks, bumps and DLL supply"
