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

# Pins spread evenly over the window, each on a track of its layer
proc place_window { names edge layer low high } {
  set offset $::track_offset($layer)
  set pitch  $::track_pitch($layer)
  set first  [expr {int(ceil(($low - $offset) / $pitch))}]
  set last   [expr {int(floor(($high - $offset) / $pitch))}]
  set step   [expr {($last - $first + 1) / max(1, [llength $names])}]
  if { $step < 2 } {
    utl::error FLW 940 "[llength $names] pins do not fit $low to $high um on $layer at two tracks each"
  }
  set track $first
  foreach name $names {
    set position [expr {$offset + $track * $pitch}]
    switch $edge {
      west  { set location [list 0.0 $position]; set size [list $::pin_depth $::pin_width($layer)] }
      east  { set location [list $::die_width $position]; set size [list $::pin_depth $::pin_width($layer)] }
      north { set location [list $position $::die_height]; set size [list $::pin_width($layer) $::pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr track $step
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
set north_ports  [port_names {cfg_in_* scan_in* scan_en test_mode clk cfg_clk rst_n cfg_rst_n scan_out* cfg_out_*}]
place_window $north_ports north M5 [expr {$north_center - 56.0}] [expr {$north_center + 56.0}]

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
