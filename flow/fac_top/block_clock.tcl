# ------------------------------------------------------------------------------
# block_clock.tcl : hardened block clock pins tapped ahead of registers
# ------------------------------------------------------------------------------

# cts_prepare.tcl took every block clock pin of clk off the tree, with the
# time by which it must lead the registers' mean arrival at SS, which is the
# block's own insertion delay. Each pin gets a
# buffer of its own, placed at the pin, whose input joins the tree net that
# brings the pin nearest its target. Where even the clock port is too late
# for a pin, a delay chain goes in ahead of the register tree first.

set block      [ord::get_db_block]
set port_net   [[$block findBTerm clk] getNet]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc pin_arrival { pin } {
  return [get_property [get_pins [join [lrange $pin 0 1] /]] arrival_max_rise]
}

# Nets of clk reached from the port through buffers only, each with its
# driver's arrival at SS.
proc tree_nets { port_net skip } {
  set found   {}
  set pending [list $port_net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set arrival 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
      }
    }
    lappend found [list $arrival $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst getName] in $skip || ![$iterm isInputSignal] \
           || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc nearest_net { nets wanted } {
  set best ""
  set best_error 1e9
  foreach entry $nets {
    lassign $entry arrival net
    if { abs($arrival - $wanted) < $best_error } {
      set best $net
      set best_error [expr { abs($arrival - $wanted) }]
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Tap buffers, first on the port net
# ------------------------------------------------------------------------------

set taps {}
set index 0
foreach pin $::macro_clock_pins {
  lassign $pin inst_name mterm_name advance
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  set box   [$iterm getBBox]
  set tap   [odb::dbInst_create $block $tap_master macro_clock_tap_$index]
  set net   [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus PLACED
  [$tap findITerm Y] connect $net
  [$tap findITerm A] connect $port_net
  $iterm connect $net
  lappend taps [$tap getName]
  incr index
}
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Delay ahead of the register tree
# ------------------------------------------------------------------------------

set mean [mean_clock_arrival clk slow]
set shortfall 0.0
foreach pin $::macro_clock_pins {
  set late [expr { [pin_arrival $pin] - ($mean - [lindex $pin 2]) }]
  set shortfall [expr { max($shortfall, $late) }]
}

# The chain grows at its head: each new stage takes the port net and drives
# the previous head. Every register hangs below the chain, so the mean
# moves by exactly the arrival gained at the root's first load, which is
# quick to read.
if { $shortfall > 0.0 } {
  set root_loads {}
  foreach iterm [$port_net getITerms] {
    if { [[$iterm getInst] getName] ni $taps } {
      lappend root_loads $iterm
    }
  }
  set root_load [lindex $root_loads 0]
  set anchor    [$root_load getBBox]
  set base      [get_property [get_pins [$root_load getName]] arrival_max_rise]

  set root [odb::dbNet_create $block clk_register_root]
  $root setSigType CLOCK
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $root
  }

  set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set head   ""
  set stage  0
  set gained 0.0
  while { $gained < $shortfall + 10.0 && $stage < 40 } {
    set buffer [odb::dbInst_create $block $chain_master clk_root_delay_$stage]
    $buffer setLocation [$anchor xMin] [$anchor yMin]
    $buffer setPlacementStatus PLACED
    if { $head eq "" } {
      [$buffer findITerm Y] connect $root
    } else {
      set net [odb::dbNet_create $block clk_root_delay_$stage]
      $net setSigType CLOCK
      [$head findITerm A] disconnect
      [$head findITerm A] connect $net
      [$buffer findITerm Y] connect $net
    }
    [$buffer findITerm A] connect $port_net
    set head $buffer
    global_connect
    estimate_parasitics -placement
    set gained [expr { [get_property [get_pins [$root_load getName]] arrival_max_rise] - $base }]
    incr stage
  }
  set mean [mean_clock_arrival clk slow]
  puts [format "CTS: %d delay stages ahead of the register tree, mean now %.1f ps" $stage $mean]
}

# ------------------------------------------------------------------------------
# Tree net for each tap
# ------------------------------------------------------------------------------

# The delay from a net's driver to the pin is measured on the first
# candidate and the choice refined from it.
set nets [tree_nets $port_net $taps]
foreach pin $::macro_clock_pins tap_name $taps {
  set tap    [$block findInst $tap_name]
  set target [expr { $mean - [lindex $pin 2] }]
  set offset 60.0
  set best   ""
  set best_arrival 1e9
  set tried  {}
  for {set round 0} {$round < 4} {incr round} {
    set candidate [nearest_net $nets [expr { $target - $offset }]]
    if { $candidate in $tried } {
      break
    }
    lappend tried $candidate
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $candidate
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
    set driver  [lindex [lsearch -exact -inline -index 1 $nets $candidate] 0]
    set offset  [expr { $arrival - $driver }]
    if { abs($arrival - $target) < abs($best_arrival - $target) } {
      set best $candidate
      set best_arrival $arrival
    }
  }
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $best
  puts [format "CTS: %s from %s at %.1f ps, %.1f ps ahead of the mean %.1f ps (target %s)" \
    [join [lrange $pin 0 1] /] [$best getName] $best_arrival [expr { $mean - $best_arrival }] \
    $mean [lindex $pin 2]]
}
estimate_parasitics -placement
