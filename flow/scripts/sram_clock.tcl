# ------------------------------------------------------------------------------
# sram_clock.tcl : SRAM clock pins tapped ahead of the registers
# ------------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own, placed at the pin. The
# buffer's input joins the tree net of clk, reached through buffers only,
# that brings the pin nearest the registers' mean arrival at SS less
# SRAM_CLOCK_ADVANCE. The delay from a net's driver to the pin is measured
# on the first candidate and the choice refined from it.

set mean   [mean_clock_arrival clk slow]
set target [expr { $mean - $::env(SRAM_CLOCK_ADVANCE) }]
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# ------------------------------------------------------------------------------
# Tree nets of clk and their driver arrival
# ------------------------------------------------------------------------------

set tree_nets {}
set pending   [list [[$block findBTerm clk] getNet]]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set arrival 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
    }
  }
  lappend tree_nets [list $arrival $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] || ![$iterm isInputSignal] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}

proc nearest_net { tree_nets wanted } {
  set best ""
  set best_error 1e9
  foreach entry $tree_nets {
    lassign $entry arrival net
    if { abs($arrival - $wanted) < $best_error } {
      set best $net
      set best_error [expr { abs($arrival - $wanted) }]
    }
  }
  return $best
}

proc driver_arrival { tree_nets net } {
  foreach entry $tree_nets {
    if { [lindex $entry 1] eq $net } {
      return [lindex $entry 0]
    }
  }
}

# ------------------------------------------------------------------------------
# One buffer a pin
# ------------------------------------------------------------------------------

set index 0
foreach pin $::sram_clock_pins {
  lassign $pin inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  set box   [$iterm getBBox]

  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net    [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  global_connect

  set name     [join $pin /]
  set offset   60.0
  set best     ""
  set best_pin 1e9
  set tried    {}
  for {set round 0} {$round < 4} {incr round} {
    set candidate [nearest_net $tree_nets [expr { $target - $offset }]]
    if { $candidate in $tried } {
      break
    }
    lappend tried $candidate
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set offset  [expr { $arrival - [driver_arrival $tree_nets $candidate] }]
    if { abs($arrival - $target) < abs($best_pin - $target) } {
      set best     $candidate
      set best_pin $arrival
    }
  }
  [$buffer findITerm A] connect $best
  puts [format "CTS: %s from %s at %.1f ps, %.1f ps ahead of the mean %.1f ps (target %s)" \
    $name [$best getName] $best_pin [expr { $mean - $best_pin }] $mean $::env(SRAM_CLOCK_ADVANCE)]
  incr index
}
estimate_parasitics -placement
