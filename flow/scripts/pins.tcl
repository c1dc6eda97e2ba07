# ------------------------------------------------------------------------------
# pins.tcl : block pins from the level's PIN_PLAN
# ------------------------------------------------------------------------------

# PIN_PLAN lists groups as {patterns} edge low high, in um along the edge.
# East and west pins go on M4, north and south pins on M5, each on every
# other track of the layer, in bus order from the low end of the span.
#
# pdn.tcl sources this file again once the grid is built. A pin whose shape
# would then come within PIN_GRID_CLEARANCE of a grid shape on its layer (a
# strap, or the pad of a strap's via stack) moves to the nearest free track,
# in the order of the plan. In run 018 such pins left 36 M4.S.2 and 16 M5.S.2
# markers on the DRAM partition's west and south edges.
#
# PIN_GRID_REACH (um, 0 if unset) extends the tested shape of a north or
# south pin inward along its track, so that the track stays clear of grid shapes for
# that distance as well: the wire that leaves the pin runs on the same
# track. In run 022 the DRAM partition's detailed routing ended with 25 M5
# spacing and M4 end-of-line faults where such wires ran up beside the end
# of an M5 strap about 60 nm from it, past the end of a pin that was clear.

set block [ord::get_db_block]
set ::die [$block getDieArea]
set ::dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Grid shapes near the edges
# ------------------------------------------------------------------------------

# Layer name to {xmin ymin xmax ymax} boxes in dbu, within 2 um of the die
# edge. A via counts on its bottom and top layers.
set ::grid_shapes [dict create]
set margin [expr { 2 * $::dbu }]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox xMin] > [$::die xMin] + $margin && [$sbox xMax] < [$::die xMax] - $margin
           && [$sbox yMin] > [$::die yMin] + $margin && [$sbox yMax] < [$::die yMax] - $margin } {
        continue
      }
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if { [$sbox isVia] } {
        set via [$sbox getBlockVia]
        if { $via eq "NULL" } {
          set via [$sbox getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      foreach layer $layers {
        dict lappend ::grid_shapes $layer $box
      }
    }
  }
}
set ::grid_clearance [expr { round($::env(PIN_GRID_CLEARANCE) * $::dbu) }]
set ::grid_reach 0
if { [info exists ::env(PIN_GRID_REACH)] } {
  set ::grid_reach [expr { round($::env(PIN_GRID_REACH) * $::dbu) }]
}
set ::pins_moved 0

proc on_grid { layer box } {
  if { ![dict exists $::grid_shapes $layer] } {
    return 0
  }
  lassign $box x0 y0 x1 y1
  set gap $::grid_clearance
  foreach shape [dict get $::grid_shapes $layer] {
    lassign $shape sx0 sy0 sx1 sy1
    if { $x0 - $gap < $sx1 && $x1 + $gap > $sx0 && $y0 - $gap < $sy1 && $y1 + $gap > $sy0 } {
      return 1
    }
  }
  return 0
}

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $::placed $name] < 0 } {
        lappend matched $name
      }
    }
    set matched [lsort -dictionary $matched]
    lappend names {*}$matched
    lappend ::placed {*}$matched
  }
  return $names
}

proc place_span { names edge low high } {
  if { $edge == "east" || $edge == "west" } {
    set layer M4
    set offset 0.012
    set pitch  0.048
    set size   {0.240 0.024}
  } else {
    set layer M5
    set offset 0.012
    set pitch  0.048
    set size   {0.024 0.240}
  }
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  set last  [expr {int(floor(($high - $offset) / $pitch))}]
  set step  [expr {($last - $first + 1) / max(1, [llength $names])}]
  if { $step < 2 } {
    utl::error FLW 901 "[llength $names] pins do not fit $edge $low to $high um at two tracks each"
  }
  set track [expr {$first + ($last - $first + 1 - $step * [llength $names]) / 2}]
  set previous [expr {$first - 2}]

  # Free tracks at least two apart, for a dense span with a planned track
  # on the grid, counted in the planned tracks' parity.
  set free {}
  set blocked 0
  for {set index 0} {$index < [llength $names]} {incr index} {
    if { [on_grid $layer [pin_box $edge [expr {$offset + ($track + $index * $step) * $pitch}] $size]] } {
      incr blocked
    }
  }
  if { $step <= 2 && $blocked } {
    set taken [expr {$first - 2 + ($track - $first) % 2}]
    for {set candidate $first} {$candidate <= $last} {incr candidate} {
      if { $candidate - $taken >= 2
           && ![on_grid $layer [pin_box $edge [expr {$offset + $candidate * $pitch}] $size]] } {
        lappend free $candidate
        set taken $candidate
      }
    }
    if { [llength $free] < [llength $names] } {
      utl::error FLW 908 "[llength $names] pins do not fit $edge $low to $high um clear of the grid: [llength $free] free tracks"
    }

    # The run of consecutive free tracks that keeps the largest move least.
    set best_start 0
    set best_move  1e9
    for {set start 0} {$start + [llength $names] <= [llength $free]} {incr start} {
      set move 0
      for {set index 0} {$index < [llength $names]} {incr index} {
        set move [expr {max($move, abs([lindex $free [expr {$start + $index}]] - $track - $index * $step))}]
      }
      if { $move < $best_move } {
        set best_move  $move
        set best_start $start
      }
    }
    set free [lrange $free $best_start [expr {$best_start + [llength $names] - 1}]]
  }
  set index 0
  foreach name $names {
    # Nearest free track to the planned one, at least two tracks past the
    # previous pin. In a span at two tracks a pin, where a blocked track
    # would push every later pin along, the pins take the run of free tracks
    # chosen above.
    set chosen ""
    if { [llength $free] } {
      set chosen [lindex $free $index]
    } else {
      for {set candidate [expr {max($previous + 2, $track - $step)}]} {$candidate <= $last} {incr candidate} {
        if { $chosen ne "" && $candidate - $track >= abs($chosen - $track) } {
          break
        }
        if { ![on_grid $layer [pin_box $edge [expr {$offset + $candidate * $pitch}] $size]] } {
          if { $chosen eq "" || abs($candidate - $track) < abs($chosen - $track) } {
            set chosen $candidate
          }
        }
      }
    }
    if { $chosen eq "" } {
      utl::error FLW 905 "no track clear of the grid for $name on the $edge edge near [expr {$offset + $track * $pitch}] um"
    }
    if { $chosen != $track } {
      utl::info FLW 906 [format "%s moved %+d tracks to %.3f um, clear of the grid" \
        $name [expr {$chosen - $track}] [expr {$offset + $chosen * $pitch}]]
      incr ::pins_moved
    }

    set along [expr {$offset + $chosen * $pitch}]
    switch $edge {
      east  { set location [list [expr {[$::die xMax] / double($::dbu)}] $along] }
      west  { set location [list [expr {[$::die xMin] / double($::dbu)}] $along] }
      north { set location [list $along [expr {[$::die yMax] / double($::dbu)}]] }
      south { set location [list $along [expr {[$::die yMin] / double($::dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set previous $chosen
    incr track $step
    incr index
  }
}

# Box in dbu of a pin centred at along um on an edge, for a north or south
# pin with PIN_GRID_REACH of its track inward from the pin's inner end. East
# and west pins are not extended: the rails' via pads 0.5 um inside the
# edge would block every M4 track.
proc pin_box { edge along size } {
  lassign $size dx dy
  set centre [expr { round($along * $::dbu) }]
  set half_x [expr { round($dx * $::dbu / 2) }]
  set half_y [expr { round($dy * $::dbu / 2) }]
  if { $edge == "north" || $edge == "south" } {
    set half_y [expr { $half_y + ($::grid_reach + 1) / 2 }]
  }
  switch $edge {
    east  { return [list [expr {[$::die xMax] - 2 * $half_x}] [expr {$centre - $half_y}] [$::die xMax] [expr {$centre + $half_y}]] }
    west  { return [list [$::die xMin] [expr {$centre - $half_y}] [expr {[$::die xMin] + 2 * $half_x}] [expr {$centre + $half_y}]] }
    north { return [list [expr {$centre - $half_x}] [expr {[$::die yMax] - 2 * $half_y}] [expr {$centre + $half_x}] [$::die yMax]] }
    south { return [list [expr {$centre - $half_x}] [$::die yMin] [expr {$centre + $half_x}] [expr {[$::die yMin] + 2 * $half_y}]] }
  }
}

set ::placed {}
foreach {patterns edge low high} $::env(PIN_PLAN) {
  place_span [port_names $patterns] $edge $low $high
}
utl::info FLW 907 "$::pins_moved pins moved clear of the grid"
