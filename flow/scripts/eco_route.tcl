# ------------------------------------------------------------------------------
# eco_route.tcl : the timing ECO's new cells, legalisation and incremental route
# ------------------------------------------------------------------------------

# Sourced by eco.tcl after its Vt fit, in the same session, where misses are
# left and ECO_VT_ONLY is not set (the top's ECO stage).

# A Vt swap keeps the layout, so a cell is known by its master's name
# without the Vt suffix.
proc layout_key { inst } {
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] "" base
  return "$base [$inst getLocation] [$inst getOrient]"
}

proc net_key { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [layout_key $inst]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [layout_key $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets_before [$net getName] [net_key $net]
  }
}

# The global router destroys the wires of every net that it finds changed,
# Vt swaps included, which is why the swaps above came first. A level's
# own layer settings and clock changes come in by the PRE_ECO_* hooks.
source_step_tcl PRE ECO_GLOBAL_ROUTE
global_route -start_incremental
source_step_tcl PRE ECO_REPAIR

# The resizer has no estimate for the nets that it creates or changes here
# (EST-0027), so they count as unloaded until the wires are extracted again.
repair_design -verbose

# Buffer removal is left out, since the buffers on the port paths are the
# hold buffers of the earlier passes.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

# Every cell that kept its layout is locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
       && [dict get $cells_before $name] eq [layout_key $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# ECO_NEW_CELL_PADDING keeps that many free sites beside each new cell, and
# ECO_EDGE_KEEPOUT (um) keeps new cells off the die's edges, where the port
# pins are. At the top a new cell that abutted a register left its D pin
# without an access point (DRT-1231), and one at x = 0.4 um beside the pin
# of ring_in_flit[3] left the last seven violations of run 028's route.
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $cells_before [$inst getName]] } {
    lappend new_cells [$inst getName]
  }
}
if { [info exists ::env(ECO_NEW_CELL_PADDING)] && $::env(ECO_NEW_CELL_PADDING) > 0 && [llength $new_cells] } {
  set_placement_padding -instances [get_cells $new_cells] \
    -left $::env(ECO_NEW_CELL_PADDING) -right $::env(ECO_NEW_CELL_PADDING)
}
set keepouts {}
if { [info exists ::env(ECO_EDGE_KEEPOUT)] && $::env(ECO_EDGE_KEEPOUT) > 0 } {
  set die  [$block getDieArea]
  set edge [ord::microns_to_dbu $::env(ECO_EDGE_KEEPOUT)]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
  foreach box [list [list $x0 $y0 [expr { $x0 + $edge }] $y1] [list [expr { $x1 - $edge }] $y0 $x1 $y1] \
                    [list $x0 $y0 $x1 [expr { $y0 + $edge }]] [list $x0 [expr { $y1 - $edge }] $x1 $y1]] {
    lappend keepouts [odb::dbBlockage_create $block {*}$box]
  }
}
# ECO_PIN_KEEPOUT (um) keeps new cells that far in from every run of
# signal pins on the edges named in ECO_PIN_KEEPOUT_EDGES, and as far
# beyond its ends. At the top the route that lays every net again stalled
# in run 030 with 1,625 of its 1,629 markers in 7 x 14 um behind the west
# ring input pins (y 82 to 96 um, the lowest pin at 92 um), where the
# inputs' hold chains stand and the ECO had put nine clock stages. The
# north edge is left out there: its pins face the DRAM partition, the rows
# under them are the channels', and the test_mode buffer must stand at its
# pin (with the north edge in, legalisation failed on nine cells).
if { [info exists ::env(ECO_PIN_KEEPOUT)] && $::env(ECO_PIN_KEEPOUT) > 0 } {
  set die   [$block getDieArea]
  set depth [ord::microns_to_dbu $::env(ECO_PIN_KEEPOUT)]
  set reach $depth
  set edges $::env(ECO_PIN_KEEPOUT_EDGES)
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
  set spans [dict create west {} east {} south {} north {}]
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if { [$box xMin] <= $x0 } {
        dict lappend spans west [list [$box yMin] [$box yMax]]
      } elseif { [$box xMax] >= $x1 } {
        dict lappend spans east [list [$box yMin] [$box yMax]]
      } elseif { [$box yMin] <= $y0 } {
        dict lappend spans south [list [$box xMin] [$box xMax]]
      } elseif { [$box yMax] >= $y1 } {
        dict lappend spans north [list [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {edge list} $spans {
    if { $edge ni $edges } {
      continue
    }
    # pins whose reaches overlap make one run
    set runs {}
    foreach span [lsort -integer -index 0 $list] {
      lassign $span low high
      set low  [expr { $low - $reach }]
      set high [expr { $high + $reach }]
      if { [llength $runs] && $low <= [lindex $runs end 1] } {
        lset runs end 1 [expr { max([lindex $runs end 1], $high) }]
      } else {
        lappend runs [list $low $high]
      }
    }
    foreach run $runs {
      lassign $run low high
      switch $edge {
        west  { set box [list $x0 $low [expr { $x0 + $depth }] $high] }
        east  { set box [list [expr { $x1 - $depth }] $low $x1 $high] }
        south { set box [list $low $y0 $high [expr { $y0 + $depth }]] }
        north { set box [list $low [expr { $y1 - $depth }] $high $y1] }
      }
      lappend keepouts [odb::dbBlockage_create $block {*}$box]
      puts [format "ECO: pin keep-out on the %s edge, %.1f to %.1f um" $edge \
        [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
    }
  }
}
detailed_placement
foreach blockage $keepouts {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ECO_STOP_AFTER_PLACE=1 writes the legalised database beside the stage's
# result and stops there, so that the new cells' places can be read
# without a route.
if { [info exists ::env(ECO_STOP_AFTER_PLACE)] && $::env(ECO_STOP_AFTER_PLACE) } {
  write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
  puts "ECO: stopped after legalisation, database in 5_4_eco_placed.odb"
  exit
}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Every net whose pins changed or moved loses its wires.
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_key $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every net keeps its guides. With the guides of routed nets cleared, as up
# to run 029, the router left wires only on the nets that had guides (1,712
# of 43,098 in run 029, the cause of the unrouted nets of runs 027 to 029),
# and its wire length while routing (56,289 um against 728,359 um with
# every guide) shows that it did not see the old wires. With every guide
# kept, the router lays the whole block again from the guides of the first
# global routing and of the incremental one, as the route stage does: 40,743
# markers after its first iteration in run 029 (37,679 in the route stage of
# run 026, which ended clean after eight iterations in 2 h on eight threads).
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] > 0 } {
    incr unrouted
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, $unrouted nets to route"

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The same arguments as the flow's detail_route.tcl.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# On a routed block the router can stop with DRT-1231 (a pin with no
# access point) on a net that the ECO did not touch
# (u_local_fifo.g_entry[1].data_q[133]/D in runs 027 and 028, which abuts
# its driver). Destroying that net's wires alone let the route go on. The pin's cell therefore moves to the nearest
# free span of a row, every net on it loses its wires, and the route is run
# again.

# The nearest free span of a row, within reach rows of the cell's own,
# that takes the cell with pad free sites on each side; the cell is put
# there in the row's orientation. Returns 0 where there is none. The
# legaliser cannot serve here: in the ring stop's full rows it put the
# register of run 028 back into the hole it had left, padding or not.
proc move_to_gap { inst pad reach } {
  set block [$inst getBlock]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set box    [$row getBBox]
    set site   [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    if { abs([$box yMin] - $y) > $reach * $height } {
      continue
    }
    set spans {}
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if { $other eq $inst || [$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]
           || [$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax] } {
        continue
      }
      lappend spans [list [$obox xMin] [$obox xMax]]
    }
    set edge [$box xMin]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax]]]] {
      lassign $span low high
      set start [expr { $edge + $pad * $site }]
      set start [expr { [$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site }]
      if { $start + $width + $pad * $site <= $low } {
        set cost [expr { abs($start - $x) + abs([$box yMin] - $y) }]
        if { $best eq {} || $cost < [lindex $best 0] } {
          set best [list $cost $start [$box yMin] [$row getOrient]]
        }
      }
      set edge [expr { max($edge, $high) }]
    }
  }
  if { $best eq {} } {
    return 0
  }
  lassign $best cost new_x new_y orient
  $inst setOrient $orient
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  return 1
}

# Every fifth iteration writes its markers beside 5_4_eco_drc.rpt, so that a
# route stopped before its end still shows where it stands.
source_step_tcl PRE ECO_DETAIL_ROUTE
for {set attempt 1} {1} {incr attempt} {
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -drc_report_iter_step 5 {*}$route_args -verbose 1 } message] } {
    break
  }
  # The error names only its code, so the pins are read from the log.
  flush stdout
  after 2000
  set log_text ""
  set log_name $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if { [file exists $log_name] } {
    set stream [open $log_name]
    set log_text [read $stream]
    close $stream
  }
  set pins {}
  foreach {match pin} [regexp -all -inline {(?:No access point for|Term|Pin) (\S+/\S+)} \
                         [join [lsearch -all -inline [split $log_text "\n"] {*DRT-1231*}] "\n"]] {
    lappend pins $pin
  }
  set pins [lsort -unique $pins]
  if { $attempt > 3 || ![llength $pins] } {
    error "ECO: detailed routing stopped: $message"
  }
  # A pin connected again marks its net for the incremental global route,
  # which gives it new guides.
  global_route -start_incremental
  set moved {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "ECO: detailed routing stopped on $pin, which has no net: $message"
    }
    set inst [$iterm getInst]
    if { [lsearch -exact $moved $inst] < 0 } {
      if { ![move_to_gap $inst 2 6] } {
        error "ECO: no free span for [$inst getName] within six rows: $message"
      }
      lappend moved $inst
      set box [$inst getBBox]
      puts [format "ECO: %s moved to %.3f %.3f um" [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      $other disconnect
      $other connect $net
    }
    puts "ECO: $pin has no access point, wires of its cell's nets destroyed, attempt [expr { $attempt + 1 }]"
  }
  check_placement -verbose
  global_route -end_incremental
}

# ECO_KEEP_VIOLATIONS keeps a database with markers left for sign-off to
# list, as the top's route stage does.
set violations [drt::detailed_route_num_drvs]
if { $violations > 0 } {
  if { ![info exists ::env(ECO_KEEP_VIOLATIONS)] || !$::env(ECO_KEEP_VIOLATIONS) } {
    error "ECO: detailed routing left $violations violations, see 5_4_eco_drc.rpt"
  }
  puts "ECO: detailed routing left $violations violations, see 5_4_eco_drc.rpt"
}
if { ![design_is_routed] } {
  # The database is kept beside the stage's result for reading, and the
  # nets are named.
  design_is_routed -verbose
  write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
  error "ECO: unrouted nets after detailed routing, database in 5_4_eco_unrouted.odb"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb

extract_corners 5_route.odb
report_eco after
