# ------------------------------------------------------------------------------
# pins.tcl : block pins from the level's PIN_PLAN
# ------------------------------------------------------------------------------

# PIN_PLAN lists groups as {patterns} edge low high, in um along the edge.
# East and west pins go on M4, north and south pins on M5, each on every
# other track of the layer, in bus order from the low end of the span.

set block [ord::get_db_block]
set ::die [$block getDieArea]
set ::dbu [$block getDbUnitsPerMicron]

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
  foreach name $names {
    set along [expr {$offset + $track * $pitch}]
    switch $edge {
      east  { set location [list [expr {[$::die xMax] / double($::dbu)}] $along] }
      west  { set location [list [expr {[$::die xMin] / double($::dbu)}] $along] }
      north { set location [list $along [expr {[$::die yMax] / double($::dbu)}]] }
      south { set location [list $along [expr {[$::die yMin] / double($::dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr track $step
  }
}

set ::placed {}
foreach {patterns edge low high} $::env(PIN_PLAN) {
  place_span [port_names $patterns] $edge $low $high
}
