# ------------------------------------------------------------------------------
# gate_checks.tcl : constraint, macro and supply gates at global placement
# ------------------------------------------------------------------------------

# GATE_BREAK injects one fault into this session only, to show that the
# matching gate fails: sdc (a constraint on a port that does not exist),
# unconstrained (an output delay removed), macro (an SRAM moved onto
# another and past the core) or supply (an SRAM VDD pin disconnected).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set gate_break [expr {[info exists ::env(GATE_BREAK)] ? $::env(GATE_BREAK) : ""}]
set failures   {}

read_db $::env(RESULTS_DIR)/$::env(GATE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------

set sdc_files $::env(GATE_SDC)
if { $gate_break == "sdc" } {
  set broken $::env(OBJECTS_DIR)/gate_break.sdc
  set stream [open $broken w]
  puts $stream "set_input_delay 100 -clock clk \[get_ports no_such_port\]"
  close $stream
  lappend sdc_files $broken
}

utl::teeStringBegin
foreach sdc $sdc_files {
  read_sdc $sdc
}
set sdc_log [utl::teeStringEnd]
set no_match [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid|matched nothing)} $sdc_log]
if { $no_match > 0 } {
  lappend failures "sdc: $no_match constraints match nothing"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

if { $gate_break == "unconstrained" } {
  set victim [lindex [all_outputs] 0]
  puts "GATE BREAK output delay removed from [get_full_name $victim]"
  unset_output_delay -clock clk $victim
}

# An output without an output delay is no endpoint to check_setup, so each
# output is also traced on its own and an infinite required time counted.
estimate_parasitics -placement
set setup_file $::env(OBJECTS_DIR)/gate_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks > $setup_file
set stream [open $setup_file]
set setup_log [read $stream]
close $stream
if { [regexp -line {^Warning: There (are|is) (\d+) (.*)\.$} $setup_log -> -> count kind] } {
  lappend failures "timing: $count $kind"
}

set paths_file $::env(OBJECTS_DIR)/gate_unconstrained.rpt
file delete $paths_file
foreach port [all_outputs] {
  report_checks -path_delay max -unconstrained -format end -to $port >> $paths_file
}
set stream [open $paths_file]
set unconstrained [regexp -all -line {^\S.*\sINF\s+\S+\s+INF} [read $stream]]
close $stream
if { $unconstrained > 0 } {
  lappend failures "timing: $unconstrained unconstrained endpoints, see $paths_file"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}

if { $gate_break == "macro" && [llength $macros] > 1 } {
  set victim [lindex $macros 1]
  $victim setPlacementStatus PLACED
  set origin [[lindex $macros 0] getOrigin]
  $victim setOrigin [expr {[lindex $origin 0] + 1}] [expr {[lindex $origin 1] + 2 * $dbu}]
}

set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if { ![$inst isPlaced] } {
    lappend failures "macro: $name is not placed"
    continue
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro: $name lies outside the core"
  }
  foreach other $macros {
    if { [$other getName] <= $name } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

if { $gate_break == "supply" && [llength $macros] > 0 } {
  [[lindex $macros 0] findITerm VDD] disconnect
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $open_supplies > 0 } {
  lappend failures "supply: $open_supplies supply pins not on a supply net"
}

# Cells are not legalised yet, so the grid itself is checked here and each
# cell's supply pins by the walk above.
foreach net_name {VDD VSS} {
  if { [catch {check_power_grid -net $net_name -floorplanning} message] } {
    lappend failures "supply: check_power_grid $net_name: $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "GATE FAIL $failure"
  }
  exit 1
}
puts "GATE PASS constraints, endpoints, macros and supplies"
