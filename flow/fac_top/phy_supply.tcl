# ------------------------------------------------------------------------------
# phy_supply.tcl : M9 landings on the PHY's supply pins
# ------------------------------------------------------------------------------

# The IR check draws the PHY's 45 mW from the centre of its M8 pins, and the
# grid's M9 straps met those pins 1.2 to 7 um away with no bump above them,
# so the current ran along the PHY's own 1.6 um stripes (7.01% on VSS, run
# 026). Each landing of phy_supply.csv is an M9 strap over the pins' centre
# with a via stack on every pin of its net that it crosses, under a bump's
# pad. Straps of the grid closer than the wide-metal spacing of 1 um are cut
# back, with their vias to M8, and so are the block pins drawn on them, so
# that the abstract shows no pin without metal. Each landing gets a block pin
# of its own under its bump. M8 and M9 carry no signal, so this is done on
# the routed database.

set block       [ord::get_db_block]
set m9          [[ord::get_db_tech] findLayer M9]
set landing_via [$block findVia via8_9_1600_1600_14_14_114_114]
set half_width  800
set clearance   1000
set phy         [$block findInst u_phy]
if { $landing_via eq "NULL" || $phy eq "NULL" } {
  utl::error FLW 1030 "PHY supply: no PHY instance or no M8 to M9 via in the grid"
}

proc um { value } {
  return [expr { round($value * 1000) }]
}

# The parts of the span low..high that stay outside y_min..y_max and its
# clearance.
proc kept_parts { low high y_min y_max clearance } {
  set keep {}
  if { $low < $y_min - $clearance } {
    lappend keep [list $low [expr { $y_min - $clearance }]]
  }
  if { $high > $y_max + $clearance } {
    lappend keep [list [expr { $y_max + $clearance }] $high]
  }
  return $keep
}

proc near_landing { box x_low x_high y_min y_max clearance } {
  return [expr { [$box xMax] > $x_low - $clearance && [$box xMin] < $x_high + $clearance
                 && [$box yMax] > $y_min - $clearance && [$box yMin] < $y_max + $clearance }]
}

proc add_pin { bterm layer left bottom right top status } {
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $left $bottom $right $top
  $pin setPlacementStatus $status
}

set stream [open $::env(PHY_SUPPLY)]
set rows {}
foreach line [split [read $stream] "\n"] {
  if { $line eq "" || [string match "#*" $line] || [string match "net,*" $line] } {
    continue
  }
  lappend rows [split $line ","]
}
close $stream

foreach row $rows {
  lassign $row net_name x y_low y_high
  set net    [$block findNet $net_name]
  set swire  [lindex [$net getSWires] 0]
  set x_low  [expr { [um $x] - $half_width }]
  set x_high [expr { [um $x] + $half_width }]
  set y_min  [um $y_low]
  set y_max  [um $y_high]

  # Grid straps within the spacing
  set cut 0
  set pins_cut 0
  foreach other_name {VDD VSS VDDDLL} {
    set other [$block findNet $other_name]
    foreach wire [$other getSWires] {
      foreach box [$wire getWires] {
        if { ![near_landing $box $x_low $x_high $y_min $y_max $clearance] } {
          continue
        }
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via ne "NULL" && [$via getName] eq [$landing_via getName] } {
            odb::dbSBox_destroy $box
          }
          continue
        }
        if { [$box getTechLayer] ne $m9 } {
          continue
        }
        set keep [kept_parts [$box yMin] [$box yMax] $y_min $y_max $clearance]
        set left  [$box xMin]
        set right [$box xMax]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        foreach part $keep {
          odb::dbSBox_create $wire $m9 $left [lindex $part 0] $right [lindex $part 1] $shape
        }
        incr cut
      }
    }

    # Block pins on the cut straps
    set bterm [$block findBTerm $other_name]
    if { $bterm eq "NULL" } {
      continue
    }
    foreach pin [$bterm getBPins] {
      set near {}
      foreach box [$pin getBoxes] {
        if { [$box getTechLayer] eq $m9 && [near_landing $box $x_low $x_high $y_min $y_max $clearance] } {
          lappend near $box
        }
      }
      if { $near eq {} } {
        continue
      }
      if { [llength [$pin getBoxes]] != 1 } {
        utl::error FLW 1031 "PHY supply: $other_name pin of several shapes at the $net_name landing"
      }
      set box [lindex $near 0]
      set left   [$box xMin]
      set right  [$box xMax]
      set status [$pin getPlacementStatus]
      set keep   [kept_parts [$box yMin] [$box yMax] $y_min $y_max $clearance]
      odb::dbBPin_destroy $pin
      foreach part $keep {
        add_pin $bterm $m9 $left [lindex $part 0] $right [lindex $part 1] $status
      }
      incr pins_cut
    }
  }

  # Landing and its vias
  odb::dbSBox_create $swire $m9 $x_low $y_min $x_high $y_max STRIPE
  add_pin [$block findBTerm $net_name] $m9 $x_low $y_min $x_high $y_max FIRM
  set vias 0
  foreach iterm [$phy getITerms] {
    if { [$iterm getNet] ne $net } {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { [$layer getName] ne "M8" } {
        continue
      }
      set centre_y [expr { ([$rect yMin] + [$rect yMax]) / 2 }]
      if { $centre_y - $half_width < $y_min || $centre_y + $half_width > $y_max
           || [$rect xMin] > $x_low || [$rect xMax] < $x_high } {
        continue
      }
      odb::dbSBox_create $swire $landing_via [um $x] $centre_y STRIPE
      incr vias
    }
  }
  puts "PHY supply: $net_name landing at $x um, $y_low to $y_high um, $vias vias, $cut straps and $pins_cut pins cut back"
}
