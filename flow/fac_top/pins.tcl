# ------------------------------------------------------------------------------
# pins.tcl : top ports on the west, east and north edges
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set ::die_width  [expr {[$die xMax] / double($dbu)}]
set ::die_height [expr {[$die yMax] / double($dbu)}]

# Track offset and pitch by layer, from the platform's track setup
array set ::track_offset {M4 0.012 M5 0.012 M6 0.016}
array set ::track_pitch  {M4 0.048 M5 0.048 M6 0.064}
array set ::pin_width    {M4 0.024 M5 0.024 M6 0.032}
set ::pin_depth 0.240

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Grid shapes that reach the die's edge, by layer: period along the edge,
# centres within the period, and the half-width of the band that a pin's
# centre keeps out of (half the shape, the wide-metal spacing, half the pin).
# They follow pdn.tcl. M4 carries the pads of the M2-to-M5 via stacks on
# every rail (0.27 um apart), which a pin on the rail's own track shorts; M5
# and M6 carry the straps (0.120 and 0.288 um wide, 5.4 um apart), and in
# run 019 M6 pins 0.063 um from a strap still failed spacing.
array set ::grid_bands {
  M4 {0.27 {0.0}         0.040}
  M5 {5.4  {0.300 0.492} 0.120}
  M6 {5.4  {0.513 0.897} 0.260}
}

proc on_grid { layer position } {
  lassign $::grid_bands($layer) period centres half
  set phase [expr {fmod($position, $period)}]
  foreach centre $centres {
    foreach shift [list 0.0 $period [expr {-$period}]] {
      if { abs($phase - $centre - $shift) < $half } {
        return 1
      }
    }
  }
  return 0
}

# Pins spread evenly over the window's free tracks: a track is free when it
# lies outside every grid band of its layer, and two pins keep at least one
# empty track between them.
proc place_window { names edge layer low high } {
  set offset $::track_offset($layer)
  set pitch  $::track_pitch($layer)
  set first  [expr {int(ceil(($low - $offset) / $pitch))}]
  set last   [expr {int(floor(($high - $offset) / $pitch))}]
  set free   {}
  set taken  [expr {$first - 2}]
  for { set track $first } { $track <= $last } { incr track } {
    if { $track - $taken >= 2 && ![on_grid $layer [expr {$offset + $track * $pitch}]] } {
      lappend free $track
      set taken $track
    }
  }
  set count [llength $names]
  if { [llength $free] < $count } {
    utl::error FLW 940 "$count pins do not fit $low to $high um on $layer: [llength $free] free tracks"
  }
  set index 0
  foreach name $names {
    set track    [lindex $free [expr {($index * [llength $free]) / max(1, $count)}]]
    set position [expr {$offset + $track * $pitch}]
    switch $edge {
      west  { set location [list 0.0 $position]; set size [list $::pin_depth $::pin_width($layer)] }
      east  { set location [list $::die_width $position]; set size [list $::pin_depth $::pin_width($layer)] }
      north { set location [list $position $::die_height]; set size [list $::pin_width($layer) $::pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Alternate bits between M4 and M6, so each layer carries half the port
proc place_ring { names edge low high } {
  set lower {}
  set upper {}
  foreach {first second} $names {
    lappend lower $first
    if { $second != "" } {
      lappend upper $second
    }
  }
  place_window $lower $edge M4 $low $high
  place_window $upper $edge M6 $low $high
}

# ------------------------------------------------------------------------------
# Ring ports
# ------------------------------------------------------------------------------

# 36 um centred on the spine
set spine_center $::env(TOP_SPINE_Y)
set ring_low     [expr {$spine_center - 18.0}]
set ring_high    [expr {$spine_center + 18.0}]

place_ring [port_names {ring_in_valid ring_in_flit* ring_in_credit*}] west $ring_low $ring_high
place_ring [port_names {ring_out_valid ring_out_flit* ring_out_credit*}] east $ring_low $ring_high

# ------------------------------------------------------------------------------
# Configuration ring, test, clocks and resets
# ------------------------------------------------------------------------------

# Over the DRAM partition, 112 um centred on the die, from west to east
set north_center [expr {$::die_width / 2.0}]
set north_ports  [port_names {cfg_in_* scan_in* scan_en test_mode cfg_clk rst_n cfg_rst_n scan_out* cfg_out_*}]
place_window $north_ports north M5 [expr {$north_center - 56.0}] [expr {$north_center + 56.0}]

# Clock at the west channel's north end
set clock_x $::env(TOP_CLOCK_X)
place_window clk north M5 [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}]
lappend north_ports clk

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [lsearch {PLACED FIRM LOCKED COVER} [[lindex $pins 0] getPlacementStatus]] < 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 942 "ports without a place: [lrange $unplaced 0 9]"
}
utl::info FLW 941 "pins: [llength [port_names {ring_in_*}]] west, [llength [port_names {ring_out_*}]] east, [llength $north_ports] north"
