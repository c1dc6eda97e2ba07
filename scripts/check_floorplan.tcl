# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed partition against its floorplan and scan plan
# ------------------------------------------------------------------------------

# Run through ORFS's run target (make bank-check), which supplies the level's
# settings. CHECK_BREAK=1 turns one macro, moves one pin off its track and
# cuts one chain in this session, to show the check failing.

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set ::failures {}

proc fail { message } {
  lappend ::failures $message
}

proc um { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc on_grid { value offset pitch } {
  set steps [expr {($value - $offset) / double($pitch)}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}

# ------------------------------------------------------------------------------
# Injected faults
# ------------------------------------------------------------------------------

if { [info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) != "" } {
  [lindex $macros 0] setPlacementStatus PLACED
  [lindex $macros 0] setOrient R0
  set bpin [lindex [[lindex [$block getBTerms] 0] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set moved [odb::dbBox_create $bpin $layer [$box xMin] [expr {[$box yMin] + 5}] \
    [$box xMax] [expr {[$box yMax] + 5}]]
  odb::dbBox_destroy $box
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      [$inst findITerm SI] disconnect
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]] } {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(CHECK_UTILIZATION)
puts [format "FLOORPLAN die %.3f x %.3f um, core %.1f um2, cells %.1f um2, macros %.1f um2" \
  [um [$die dx]] [um [$die dy]] $core_area $cell_area $macro_area]
puts [format "FLOORPLAN utilization %.1f%% against %s%%, outline for %s%%: %.0f um2 of core" \
  $utilization $target $target [expr {($cell_area + $macro_area) / ($target / 100.0)}]]
if { $utilization > $target + 2.0 } {
  fail [format "utilization %.1f%% is over the %s%% target" $utilization $target]
}
if { $utilization < $target - $::env(CHECK_UTILIZATION_SLACK) } {
  fail [format "utilization %.1f%% is more than %s points under the %s%% target" \
    $utilization $::env(CHECK_UTILIZATION_SLACK) $target]
}

# ------------------------------------------------------------------------------
# Macros: orientation and keep-out
# ------------------------------------------------------------------------------

# CHECK_MACRO_ORIENT pairs a master or instance pattern with its orientation
foreach inst $macros {
  set planned ""
  foreach {pattern orient} $::env(CHECK_MACRO_ORIENT) {
    if { [string match $pattern [[$inst getMaster] getName]] || [string match $pattern [$inst getName]] } {
      set planned $orient
      break
    }
  }
  if { $planned == "" } {
    fail "[$inst getName] has no planned orientation"
  } elseif { [$inst getOrient] != $planned } {
    fail "[$inst getName] is [$inst getOrient], expected $planned"
  }
}

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

proc in_keepout { box macro } {
  set keep [$macro getBBox]
  return [expr {[$box xMin] < [$keep xMax] + $::halo_x && [$keep xMin] - $::halo_x < [$box xMax] &&
                [$box yMin] < [$keep yMax] + $::halo_y && [$keep yMin] - $::halo_y < [$box yMax]}]
}

set rows_inside 0
foreach row [$block getRows] {
  foreach macro $macros {
    if { [in_keepout [$row getBBox] $macro] } {
      incr rows_inside
    }
  }
}
if { $rows_inside > 0 } {
  fail "$rows_inside rows reach into a macro keep-out"
}

# Cells are held to the keep-out once legalised. Global placement may still
# leave a few in it.
set intruders 0
if { ![catch {check_placement}] } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" || ![$inst isPlaced] } {
      continue
    }
    foreach macro $macros {
      if { [in_keepout [$inst getBBox] $macro] } {
        incr intruders
      }
    }
  }
} else {
  puts "FLOORPLAN placement not legal yet, keep-out checked on rows only"
}
if { $intruders > 0 } {
  fail "$intruders cells inside a macro keep-out"
}

# Each SRAM needs M4 to M5 vias on both supplies
set sram_vias [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getBlockVia]
      if { $via == "NULL" } {
        set via [$sbox getTechVia]
      }
      if { $via == "NULL" || [[$via getBottomLayer] getName] != "M4" } {
        continue
      }
      foreach macro $macros {
        set keep [$macro getBBox]
        if { [$sbox xMin] >= [$keep xMin] && [$sbox xMax] <= [$keep xMax] &&
             [$sbox yMin] >= [$keep yMin] && [$sbox yMax] <= [$keep yMax] } {
          dict incr sram_vias "[$macro getName] $net_name"
        }
      }
    }
  }
}
foreach macro $macros {
  foreach net_name {VDD VSS} {
    if { ![dict exists $sram_vias "[$macro getName] $net_name"] } {
      fail "[$macro getName] has no M4 to M5 via on $net_name"
    }
  }
}

# ------------------------------------------------------------------------------
# Pins: edge, span, layer and track
# ------------------------------------------------------------------------------

proc track_grid { layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  return [[ord::get_db_block] findTrackGrid $layer]
}

set spans {}
foreach {patterns edge low high} $::env(PIN_PLAN) {
  foreach pattern $patterns {
    lappend spans $pattern $edge $low $high
  }
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set rule {}
  foreach {pattern edge low high} $spans {
    if { [string match $pattern $name] } {
      set rule [list $edge $low $high]
      break
    }
  }
  if { $rule == {} } {
    fail "pin $name has no planned span"
    continue
  }
  lassign $rule edge low high
  set bpin [lindex [$bterm getBPins] 0]
  set box  [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch $edge {
    east  { set ok [expr {[$box xMax] == [$die xMax]}]; set along $y; set want M4 }
    west  { set ok [expr {[$box xMin] == [$die xMin]}]; set along $y; set want M4 }
    south { set ok [expr {[$box yMin] == [$die yMin]}]; set along $x; set want M5 }
    north { set ok [expr {[$box yMax] == [$die yMax]}]; set along $x; set want M5 }
  }
  if { !$ok || $along < $low || $along > $high || $layer != $want } {
    incr misplaced
    if { $misplaced <= 5 } {
      puts "CHECK pin $name at ($x, $y) on $layer, planned $edge $low to $high um on $want"
    }
    continue
  }
  set grid [track_grid $layer]
  if { $want == "M4" } {
    set on_track [expr {[lsearch -exact [$grid getGridY] [expr {([$box yMin] + [$box yMax]) / 2}]] >= 0}]
  } else {
    set on_track [expr {[lsearch -exact [$grid getGridX] [expr {([$box xMin] + [$box xMax]) / 2}]] >= 0}]
  }
  if { !$on_track } {
    incr misplaced
    if { $misplaced <= 5 } {
      puts "CHECK pin $name at ($x, $y) is off the $layer tracks"
    }
  }
}
if { $misplaced > 0 } {
  fail "$misplaced pins off their planned edge, span, layer or track"
}

# Copies of the block at the top: orientation and y origin of each. A pin
# at y stands at y0 + y in R0 and MY, and at y0 + height - y in MX and R180,
# and must meet the top's M4 tracks (0.012 um offset, 0.048 um pitch).
set height [um [$die dy]]
set off_top 0
foreach {orient origin} $::env(CHECK_TOP_COPIES) {
  foreach bterm [$block getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if { [[$box getTechLayer] getName] != "M4" } {
      continue
    }
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if { $orient == "R0" || $orient == "MY" } {
      set top_y [expr {$origin + $y}]
    } else {
      set top_y [expr {$origin + $height - $y}]
    }
    if { ![on_grid $top_y 0.012 0.048] } {
      incr off_top
    }
  }
}
if { $off_top > 0 } {
  fail "$off_top pin copies off the top's M4 tracks"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

if { $::env(MAX_ROUTING_LAYER) != $::env(CHECK_TOP_LAYER) } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the plan gives $::env(CHECK_TOP_LAYER)"
}
set top_level [[$tech findLayer $::env(CHECK_TOP_LAYER)] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set pins_on_top 0
  foreach bpin [[$block findBTerm $supply] getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] == $::env(CHECK_TOP_LAYER) } {
        incr pins_on_top
      }
    }
  }
  if { $pins_on_top == 0 } {
    fail "$supply has no block pin on $::env(CHECK_TOP_LAYER)"
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Scan-in loads of a net, through buffers that repair may have added
proc scan_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if { [string match SDFH* [[$inst getMaster] getName]] && $pin == "SI" } {
      lappend found $inst
    } elseif { [string match BUFx* [[$inst getMaster] getName]] && [$iterm isInputSignal] } {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc reaches_port { net port } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == $port } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match BUFx* [[$inst getMaster] getName]] && [$iterm isInputSignal] } {
      if { [reaches_port [[$inst findITerm Y] getNet] $port] } {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}

set chains  0
set stitched 0
for {set chain 0} {$chain < $::env(CHECK_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      break
    }
    set last [lindex $loads 0]
    incr length
    set net [[$last findITerm QN] getNet]
    if { $length > $scan_flops } {
      break
    }
  }
  if { $length == 0 || ![reaches_port $net "scan_out\[$chain\]"] } {
    fail "scan chain $chain breaks after $length flops"
    continue
  }
  if { [string match *stage_first* [$last getName]] || [string match *sync_first* [$last getName]] } {
    fail "scan chain $chain ends on synchroniser stage [$last getName]"
  }
  incr chains
  incr stitched $length
  puts "FLOORPLAN scan chain $chain: $length flops"
}
if { $stitched != $scan_flops } {
  fail "$stitched of $scan_flops scan flops are on the chains"
}
foreach inst [$block getInsts] {
  if { [regexp {(sync|hold)_(first|second)} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] } {
    fail "reset synchroniser flop [$inst getName] is a scan flop"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts [format "FLOORPLAN %d chains, %d scan flops, %d macros" $chains $scan_flops [llength $macros]]
if { [llength $::failures] > 0 } {
  foreach failure $::failures {
    puts "CHECK FAIL $failure"
  }
  exit 1
}
puts "CHECK PASS floorplan and scan targets"
