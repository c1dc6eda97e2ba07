# ------------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database, from extracted parasitics
# ------------------------------------------------------------------------------

# The flow's -eco stage, from 5_3_fillcell.odb to 5_route.odb. Margins
# (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN) are in ps against the stage's own
# extraction. ECO_VT_ONLY stops after the Vt fit, which keeps every wire.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_script [file normalize [info script]]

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
    -exit $::eco_script >@ stdout 2>@ stderr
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

# New cells, legalisation and the incremental route are in eco_route.tcl,
# which a partition's Vt-only stage never reaches, so that its stamp does
# not change with them.
source [file join [file dirname $eco_script] eco_route.tcl]
