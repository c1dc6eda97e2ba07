# ------------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database, from extracted parasitics
# ------------------------------------------------------------------------------

# The flow's -eco stage, from 5_3_fillcell.odb to 5_route.odb. Margins
# (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN) are in ps against the stage's own
# extraction. ECO_VT_ONLY stops after the Vt fit, which keeps every wire.

source $::env(SCRIPTS_DIR)/load.tcl

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# extract_parasitics re-encodes the wires of every net in place, and
# detailed_route then reads them as tens of thousands of violations (216,630
# in the first trial of this script). Extraction therefore runs in a session
# of its own on the database file: this script starts itself with
# ECO_EXTRACT set.
if { [info exists ::env(ECO_EXTRACT)] } {
  load_design $::env(ECO_EXTRACT) 5_route.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  exit
}

proc extract_corners { odb } {
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  set ::env(ECO_EXTRACT) $odb
  set ::env(ECO_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
    -exit [info script] >@ stdout 2>@ stderr
  unset ::env(ECO_EXTRACT)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

load_design 5_3_fillcell.odb 5_route.sdc

set block         [ord::get_db_block]
set setup_margin  $::env(ECO_SETUP_MARGIN)
set hold_margin   $::env(ECO_HOLD_MARGIN)

# ------------------------------------------------------------------------------
# Constraints and figures
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]

proc violators { corner side } {
  return [llength [find_timing_paths -scenes $corner -path_delay $side \
    -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
}

# Returns 1 while anything is left to fix.
proc report_eco { when } {
  set open 0
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -scene $corner -max]
    set hold  [sta::worst_slack -scene $corner -min]
    puts [format "ECO: %-6s %-4s setup %6.1f ps, TNS %8.1f ps, %4d endpoints; hold %6.1f ps, TNS %8.1f ps, %4d endpoints" \
      $when $corner \
      $setup [sta::total_negative_slack -scene $corner -max] [violators $corner max] \
      $hold [sta::total_negative_slack -scene $corner -min] [violators $corner min]]
    if { $setup < 0.0 || $hold < 0.0 } {
      set open 1
    }
  }

  # sta::max_fanout_violation_count crashes here (CheckFanouts::check), so
  # fanout is only reported.
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  puts "ECO: $when slew $slew, capacitance $cap violations"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  if { $slew + $cap > 0 } {
    set open 1
  }
  return $open
}

extract_corners 5_3_fillcell.odb
if { ![report_eco before] } {
  puts "ECO: nothing to fix, database unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells SDFH*]

# ------------------------------------------------------------------------------
# Window of each endpoint by Vt
# ------------------------------------------------------------------------------

# A port register's hold and setup share a window of a few ps, narrower than
# one hold buffer (about 12 ps at FF and 30 ps at SS). The window is fitted
# by the Vt of the cells on its paths: a Vt swap changes only the implant
# layers, so the wires and their extracted figures stay as they are. Only
# cells that drive a single pin are swapped, so that no other endpoint
# moves. Each cell's step is measured alone, and the best sum whose
# measured window is better is kept.
proc vt_options { cell_name } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell_name -> base] } {
    return {}
  }
  set options {}
  foreach vt {R L SL} {
    set lib_cell [lindex [get_lib_cells -quiet */$base$vt] 0]
    if { $lib_cell ne "" && ![get_property $lib_cell dont_use] } {
      lappend options $base$vt
    }
  }
  return $options
}

# Worse of the two slacks over their margins, with a passing side kept.
proc window_score { setup hold setup_before hold_before setup_margin hold_margin } {
  if { ($setup_before >= $setup_margin && $setup < $setup_margin)
       || ($hold_before >= $hold_margin && $hold < $hold_margin) } {
    return -1e9
  }
  return [expr { min($setup - $setup_margin, $hold - $hold_margin) }]
}

proc fit_window { endpoint setup_margin hold_margin } {
  set cells {}
  foreach side {max min} {
    set path_pins [[[lindex [find_timing_paths -to $endpoint -path_delay $side] 0] path] pins]
    set first [[lindex $path_pins end] instance]
    set last  [[lindex $path_pins 0] instance]
    foreach pin $path_pins {
      set inst [$pin instance]
      if { $inst eq "NULL" || $inst eq $first || $inst eq $last
           || [get_property $pin direction] ne "output" } {
        continue
      }
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      set name [get_full_name $inst]
      if { [llength $loads] == 1 && [llength [vt_options [get_property $inst ref_name]]] > 1
           && [lsearch -exact $cells $name] < 0 } {
        lappend cells $name
      }
    }
  }

  set setup_before [get_property $endpoint slack_max]
  set hold_before  [get_property $endpoint slack_min]
  set worst_setup  [sta::worst_slack -max]
  set worst_hold   [sta::worst_slack -min]

  # Steps of each cell alone
  set choices {{{} 0.0 0.0}}
  foreach name $cells {
    set inst [get_cells $name]
    set current [get_property $inst ref_name]
    set steps [list [list {} 0.0 0.0]]
    foreach option [vt_options $current] {
      if { $option eq $current } {
        continue
      }
      replace_cell $inst $option
      lappend steps [list [list $name $option] \
        [expr { [get_property $endpoint slack_max] - $setup_before }] \
        [expr { [get_property $endpoint slack_min] - $hold_before }]]
    }
    replace_cell $inst $current

    set sums {}
    foreach choice $choices {
      lassign $choice swaps setup hold
      foreach step $steps {
        lassign $step swap step_setup step_hold
        lappend sums [list [concat $swaps [list $swap]] \
          [expr { $setup + $step_setup }] [expr { $hold + $step_hold }]]
      }
    }
    set choices $sums
  }

  # The steps do not quite add up, so the best sums are measured in turn.
  set before [window_score $setup_before $hold_before $setup_before $hold_before \
                $setup_margin $hold_margin]
  set ranked {}
  foreach choice $choices {
    lassign $choice swaps setup hold
    set score [window_score [expr { $setup_before + $setup }] [expr { $hold_before + $hold }] \
                 $setup_before $hold_before $setup_margin $hold_margin]
    if { $score > $before + 0.05 } {
      lappend ranked [list $score $swaps]
    }
  }
  foreach candidate [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
    set undo {}
    foreach swap [lindex $candidate 1] {
      if { $swap ne {} } {
        lassign $swap name option
        set inst [get_cells $name]
        lappend undo [list $inst [get_property $inst ref_name]]
        replace_cell $inst $option
      }
    }
    set score [window_score [get_property $endpoint slack_max] [get_property $endpoint slack_min] \
                 $setup_before $hold_before $setup_margin $hold_margin]
    if { $score > $before
         && [sta::worst_slack -max] >= min($worst_setup, $setup_margin)
         && [sta::worst_slack -min] >= min($worst_hold, $hold_margin) } {
      return [llength $undo]
    }
    foreach item $undo {
      replace_cell {*}$item
    }
  }
  return 0
}

# ECO_SKIP_VT leaves the fit out where the misses are wider than any Vt
# step, as at the top.
set endpoints {}
if { [info exists ::env(ECO_SKIP_VT)] && $::env(ECO_SKIP_VT) } {
  set fit_sides {}
} else {
  set fit_sides [list max $setup_margin min $hold_margin]
}
foreach {side margin} $fit_sides {
  foreach path_end [find_timing_paths -path_delay $side -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    if { [lsearch -exact $endpoints $name] < 0 } {
      lappend endpoints $name
    }
  }
}
# Each fit starts from the swaps that the previous one kept.
set swaps 0
foreach name $endpoints {
  set endpoint [get_pins -quiet $name]
  if { $endpoint eq "" } {
    set endpoint [get_ports $name]
  }
  for { set round 0 } { $round < 4 } { incr round } {
    set kept [fit_window $endpoint $setup_margin $hold_margin]
    if { $kept == 0 } {
      break
    }
    incr swaps $kept
  }
}
puts "ECO: [llength $endpoints] endpoints within the margins, $swaps Vt swaps"

# ------------------------------------------------------------------------------
# Repair with new cells
# ------------------------------------------------------------------------------

# With ECO_VT_ONLY set, the round ends here whatever is left, so that no
# wire changes.
set vt_open [report_eco Vt]
if { !$vt_open || ([info exists ::env(ECO_VT_ONLY)] && $::env(ECO_VT_ONLY)) } {
  puts [expr { $vt_open ? "ECO: Vt swaps alone, misses left, wires unchanged" : "ECO: closed by Vt swaps alone, wires unchanged" }]
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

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
detailed_placement
foreach blockage $keepouts {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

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

# The database keeps the guides of the first global routing on every net,
# and detailed_route routes every net that has guides, over its old wires
# too. Only the nets without wires keep their guides.
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    $net clearGuides
  } elseif { [llength [$net getGuides]] > 0 } {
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
# its driver). Destroying that net's wires alone let the route go on and
# ended with unrouted nets. The pin's cell therefore moves to the nearest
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

source_step_tcl PRE ECO_DETAIL_ROUTE
for {set attempt 1} {1} {incr attempt} {
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args -verbose 1 } message] } {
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
  # The incremental route writes guides for routed nets too, and the router
  # would route those again over their wires.
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      $net clearGuides
    }
  }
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
