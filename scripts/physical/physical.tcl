# ------------------------------------------------------------------------------
# physical.tcl : partition utilization, top channels and SLVT share
# ------------------------------------------------------------------------------

# Run in openroad by the physical target. Each level's database is read into a
# database of its own, and nothing is written back.

set break_input [expr {[info exists ::env(PHYSICAL_BREAK)] ? $::env(PHYSICAL_BREAK) : ""}]
set failures    {}

proc judge { ok line } {
  puts "$line  [expr {$ok ? "PASS" : "FAIL"}]"
  if { !$ok } {
    lappend ::failures $line
  }
}

proc area { box dbu } {
  return [expr {([$box xMax] - [$box xMin]) / double($dbu) * ([$box yMax] - [$box yMin]) / double($dbu)}]
}

# Fill and decap cells are LEF class CORE SPACER, taps CORE WELLTAP.
proc is_logic { master } {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type != "CORE_SPACER" && $type != "CORE_WELLTAP"}]
}

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

set blocks [dict create]
foreach {level path} [concat fac_top $::env(PHYSICAL_TOP_ODB) $::env(PHYSICAL_PARTITION_ODBS)] {
  if { ![file exists $path] } {
    puts "PHYSICAL FAIL no database for $level at $path"
    puts "PHYSICAL FAIL"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  dict set blocks $level [[$db getChip] getBlock]
  puts "PHYSICAL $level from $path"
}
set top [dict get $blocks fac_top]
set dbu [$top getDbUnitsPerMicron]

set partitions {}
set macros {}
foreach inst [$top getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  if { [dict exists $blocks [[$inst getMaster] getName]] } {
    lappend partitions $inst
  } else {
    lappend macros $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
foreach level [dict keys $blocks] {
  if { $level != "fac_top" && [lsearch -exact [lmap inst $partitions {[$inst getMaster] getName}] $level] < 0 } {
    puts "PHYSICAL FAIL no copy of $level in fac_top"
    puts "PHYSICAL FAIL"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Injected faults
# ------------------------------------------------------------------------------

# Each changes this session's copy only: a target 10 points too high, the
# first partition moved 2 um west, or every logic cell of the bank on SLVT.
set targets [dict create {*}$::env(PHYSICAL_UTILIZATION)]
if { $break_input == "utilization" } {
  dict set targets fac_bank [expr {[dict get $targets fac_bank] + 10}]
}
if { $break_input == "channel" } {
  set moved [lindex $partitions 0]
  $moved setPlacementStatus PLACED
  lassign [$moved getLocation] x y
  $moved setLocation [expr {$x - 2 * $dbu}] $y
  puts "PHYSICAL break: [$moved getName] moved 2 um west"
}
if { $break_input == "slvt" } {
  set bank [dict get $blocks fac_bank]
  set swapped 0
  foreach inst [$bank getInsts] {
    set master [$inst getMaster]
    set twin [[$bank getDataBase] findMaster [regsub {_(L|R)$} [$master getName] _SL]]
    if { [is_logic $master] && $twin != "NULL" && $twin != $master } {
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "PHYSICAL break: $swapped fac_bank cells moved to SLVT"
}

# ------------------------------------------------------------------------------
# Utilization of the partitions
# ------------------------------------------------------------------------------

# Cells, taps and macros over the core area, counted as sign-off's placement
# check and check_floorplan.tcl count them. Fill and decap are left out,
# because they take whatever room routing leaves and would put every level
# near 100%. Taps stay in, because they hold their rows from the floorplan on.
set band $::env(PHYSICAL_UTILIZATION_BAND)
dict for {level target} $targets {
  set block [dict get $blocks $level]
  set used 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "CORE_SPACER" } {
      set used [expr {$used + [area [$inst getBBox] $dbu]}]
    }
  }
  set core [area [$block getCoreArea] $dbu]
  set utilization [expr {100.0 * $used / $core}]
  judge [expr {abs($utilization - $target) <= $band}] \
    [format "PHYSICAL utilization %-8s %5.1f%%  target %s%% +- %s  (%.1f of %.1f um2)" \
      $level $utilization $target $band $used $core]
}

# ------------------------------------------------------------------------------
# Top channels
# ------------------------------------------------------------------------------

# A channel is the gap from a partition side to the nearest partition that
# faces it, or to the die edge. A side that faces a macro (the PHY) first
# opens into the ring-stop region, which is no channel.
proc facing { box side other } {
  switch $side {
    west  { return [expr {[$other xMax] <= [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]}] }
    east  { return [expr {[$other xMin] >= [$box xMax] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]}] }
    south { return [expr {[$other yMax] <= [$box yMin] && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]}] }
    north { return [expr {[$other yMin] >= [$box yMax] && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]}] }
  }
}

proc distance { box side other } {
  switch $side {
    west  { return [expr {[$box xMin] - [$other xMax]}] }
    east  { return [expr {[$other xMin] - [$box xMax]}] }
    south { return [expr {[$box yMin] - [$other yMax]}] }
    north { return [expr {[$other yMin] - [$box yMax]}] }
  }
}

set die [$top getDieArea]
set channel_limit $::env(PHYSICAL_CHANNEL_MAX)
set seen [dict create]
foreach inst $partitions {
  set box [$inst getBBox]
  foreach side {west east south north} {
    switch $side {
      west  { set gap [expr {[$box xMin] - [$die xMin]}] }
      east  { set gap [expr {[$die xMax] - [$box xMax]}] }
      south { set gap [expr {[$box yMin] - [$die yMin]}] }
      north { set gap [expr {[$die yMax] - [$box yMax]}] }
    }
    set neighbour "die edge"
    foreach other $partitions {
      if { $other != $inst && [facing $box $side [$other getBBox]] && [distance $box $side [$other getBBox]] < $gap } {
        set gap [distance $box $side [$other getBBox]]
        set neighbour [$other getName]
      }
    }
    set blocking ""
    foreach macro $macros {
      set outline [$macro getBBox]
      if { [facing $box $side $outline] && [distance $box $side $outline] < $gap } {
        set blocking [$macro getName]
      }
    }
    if { $blocking != "" } {
      puts [format "PHYSICAL region      %-8s %-5s faces %s, so it opens into the ring-stop region" [$inst getName] $side $blocking]
      continue
    }
    set key [lsort [list [$inst getName] $neighbour]]
    if { [dict exists $seen $key] && $neighbour != "die edge" } {
      continue
    }
    dict set seen $key 1
    set width [expr {$gap / double($dbu)}]
    judge [expr {$width <= $channel_limit}] \
      [format "PHYSICAL channel     %-8s %-5s to %-9s %7.3f um  at most %s um" \
        [$inst getName] $side $neighbour $width $channel_limit]
  }
}

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

# Only logic cells count. Fill, decap and taps carry no logic, and their
# number follows the free area and the row length rather than the design.
# Each level is held to the limit on its own, since it is handed off alone,
# and so is the sum over every copy in the die.
set slvt_limit $::env(PHYSICAL_SLVT_MAX)
set copies [dict create fac_top 1]
foreach inst $partitions {
  dict incr copies [[$inst getMaster] getName]
}
set all_logic 0
set all_slvt 0
dict for {level block} $blocks {
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [is_logic $master] } {
      incr logic
      if { [string match *_SL [$master getName]] } {
        incr slvt
      }
    }
  }
  set count [expr {[dict exists $copies $level] ? [dict get $copies $level] : 0}]
  incr all_logic [expr {$count * $logic}]
  incr all_slvt  [expr {$count * $slvt}]
  set share [expr {$logic == 0 ? 0.0 : 100.0 * $slvt / $logic}]
  judge [expr {$logic > 0 && $share <= $slvt_limit}] \
    [format "PHYSICAL slvt        %-8s %5.1f%%  %6d of %6d logic cells, %d in the die  at most %s%%" \
      $level $share $slvt $logic $count $slvt_limit]
}
set share [expr {$all_logic == 0 ? 0.0 : 100.0 * $all_slvt / $all_logic}]
judge [expr {$all_logic > 0 && $share <= $slvt_limit}] \
  [format "PHYSICAL slvt        die      %5.1f%%  %6d of %6d logic cells  at most %s%%" \
    $share $all_slvt $all_logic $slvt_limit]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if { [llength $failures] > 0 } {
  puts "PHYSICAL FAIL [llength $failures] of the targets missed"
  exit 1
}
puts "PHYSICAL PASS"
