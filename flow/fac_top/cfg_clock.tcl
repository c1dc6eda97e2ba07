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
#
# The target is read once the balance and the block pin taps have moved the
# clk registers (cts_repair.tcl). Read before them in run 035, it left the
# cfg_clk registers 53 ps after the shadow's at SS (684.5 against 631.4 ps),
# and scan_en, whose hold counts from the clk mean, lost that much at every
# cfg_clk scan flop.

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
# Port buffer
# ------------------------------------------------------------------------------

# The SDC's BUFx2 at the port drove the wire from the north edge to the
# tree's root, which read 89 ps at SS on placement and 186 ps on global
# routes in run 035. One BUFx12f at the pin drives that wire instead, as
# the clk port buffer does.
set port        [$block findBTerm cfg_clk]
set pin_net     [$port getNet]
set pin_box     [[lindex [$port getBPins] 0] getBBox]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] cfg_clk_port_buffer]
set port_net    [odb::dbNet_create $block cfg_clk_port_buffered]
$port_net setSigType CLOCK
foreach iterm [$pin_net getITerms] {
  $iterm disconnect
  $iterm connect $port_net
}
[$port_buffer findITerm A] connect $pin_net
[$port_buffer findITerm Y] connect $port_net
$port_buffer setLocation [$pin_box xMin] [$pin_box yMin]
$port_buffer setPlacementStatus PLACED
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Root chain
# ------------------------------------------------------------------------------

set root_x [$pin_box xMin]
set root_y [$pin_box yMin]
foreach iterm [$port_net getITerms] {
  if { ![$iterm isOutputSignal] } {
    lassign [[$iterm getInst] getLocation] root_x root_y
    break
  }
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
    if { ![$iterm isOutputSignal] } {
      $iterm disconnect
      $iterm connect $net
    }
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
