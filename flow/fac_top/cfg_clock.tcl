# ------------------------------------------------------------------------------
# cfg_clock.tcl : cfg_clk tree delayed to the clk registers it meets
# ------------------------------------------------------------------------------

# In test both clocks come in phase from the tester, and the capture cycle
# takes data between the configuration node (cfg_clk) and the shadow (clk).
# The cfg_clk tree is small and comes about 290 ps before the clk tree at
# the shadow (run 034, FF), so those paths missed hold by up to 244 ps.
# BUFx4 buffers are put at the tree's root, one at a time, until the mean
# cfg_clk arrival at the registers is within half a buffer of the shadow's
# clk registers. Hold repair takes what is left.

set block        [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set cfg_sinks    [all_registers -clock cfg_clk -clock_pins]
set shadow_sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if { [string match u_cfg_shadow.* [get_full_name $pin]] } {
    lappend shadow_sinks $pin
  }
}

proc cfg_mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# ------------------------------------------------------------------------------
# Root chain
# ------------------------------------------------------------------------------

set port_net [[$block findBTerm cfg_clk] getNet]
set root_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set root_x   [$root_box xMin]
set root_y   [$root_box yMin]
foreach iterm [$port_net getITerms] {
  lassign [[$iterm getInst] getLocation] root_x root_y
  break
}

set target [cfg_mean_arrival $shadow_sinks]
set mean   [cfg_mean_arrival $cfg_sinks]
puts [format "cfg_clk: registers at %.1f ps, shadow clk registers at %.1f ps" $mean $target]

set step      26.0
set inserted  0
while { $target - $mean > $step / 2 && $inserted < 40 } {
  set name   cfg_clk_delay_$inserted
  set buffer [odb::dbInst_create $block $delay_master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  incr inserted
  estimate_parasitics -placement
  set before $mean
  set mean   [cfg_mean_arrival $cfg_sinks]
  set step   [expr { max(5.0, $mean - $before) }]
}
puts [format "cfg_clk: %d delay buffers, registers at %.1f ps against %.1f ps" $inserted $mean $target]
