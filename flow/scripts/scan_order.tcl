# ------------------------------------------------------------------------------
# scan_order.tcl : scan chain order by clock net and location
# ------------------------------------------------------------------------------

# Entries are {instance x y}, with ::strip_height set by the caller.

# Serpentine order: strips from south to north, alternating west and east
proc serpentine { entries } {
  set strips [dict create]
  foreach entry $entries {
    dict lappend strips [expr {int([lindex $entry 2] / $::strip_height)}] $entry
  }
  set order {}
  set eastward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set members [lsort -integer -index 1 [dict get $strips $strip]]
    if { !$eastward } {
      set members [lreverse $members]
    }
    foreach entry $members {
      lappend order [lindex $entry 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Flops on one clock net, behind one clock gate or on the free clock, stay
# together along a chain, and the groups follow each other by centroid. A
# link between two gated branches met up to 80 ps of clock skew after the
# tree and needed a hold buffer.
proc grouped_order { band } {
  set groups [dict create]
  foreach entry $band {
    set clock [[[[lindex $entry 0] findITerm CLK] getNet] getName]
    dict lappend groups $clock $entry
  }
  set centroids {}
  dict for {clock members} $groups {
    set x 0
    set y 0
    foreach entry $members {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    set count [llength $members]
    lappend centroids [list $clock [expr {$x / $count}] [expr {$y / $count}]]
  }
  set order {}
  foreach clock [serpentine $centroids] {
    lappend order {*}[serpentine [dict get $groups $clock]]
  }
  return $order
}

# A chain must not end on the first stage of a synchroniser, whose output
# can be metastable in capture.
proc chain_order { entries } {
  set order [grouped_order $entries]
  set last  [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    set name [[lindex $order $index] getName]
    if { ![string match *.stage_first* $name] && ![string match *.sync_first* $name] } {
      break
    }
  }
  if { $index != $last } {
    set tail  [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $tail
  }
  return $order
}
