# ------------------------------------------------------------------------------
# eco_top.tcl : clock groups and port drivers on extracted wires
# ------------------------------------------------------------------------------

# The tree stage balances the register groups of clk with placement
# parasitics. Routed and extracted, the groups at the far ends of the die
# came out up to 88 ps before the mean at SS (run 026): the eject buffers'
# data registers in the west channel, whose capture clock then cost 84 ps
# of setup, and the west ring registers, 82 ps early against a port skew
# limit of 46.9 ps. Here each early group gets BUFx4 stages between its
# driver and its registers, one a round, until the next would overshoot,
# and a register clock net whose far pins see a slow edge gets a stronger
# driver. Runs in eco.tcl with the extracted parasitics loaded; the nets
# that it creates have none until the next extraction, so each round reads
# a few ps short.

source [file join [file dirname [info script]] phy_supply.tcl]

set block          [ord::get_db_block]
set delay_cell     BUFx4_ASAP7_75t_L
set eco_tolerance  12.0
set eco_rounds     5
set eco_slew_limit 75.0
set eco_upsize     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# {driver {register clock pins}}; macros and the hardened blocks are left
# to the tree stage's taps.
set groups [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } { set driver [$other getInst] }
  }
  if { $driver ne "" } {
    dict lappend groups [$driver getName] $pin
  }
}

proc group_mean { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc registers_mean { groups } {
  set sum 0.0
  set count 0
  dict for {driver pins} $groups {
    foreach pin $pins {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

# ------------------------------------------------------------------------------
# Slow edges
# ------------------------------------------------------------------------------

# A buffer that drives a long wire to a few registers is moved up one size
# per step of eco_upsize, so the clock pins keep their slew and pulse width.
set resized {}
foreach pin [all_registers -clock clk -clock_pins] {
  if { [get_property $pin slew_max_rise] <= $eco_slew_limit } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || $iterm eq "" } {
    continue
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } { set driver [$other getInst] }
  }
  if { $driver eq "" || [$driver getName] in $resized } {
    continue
  }
  set master [[$driver getMaster] getName]
  set index  [lsearch -exact $eco_upsize $master]
  if { $index < 0 || $index == [llength $eco_upsize] - 1 } {
    continue
  }
  replace_cell [get_cells [$driver getName]] [lindex $eco_upsize [expr { $index + 1 }]]
  lappend resized [$driver getName]
}

# ------------------------------------------------------------------------------
# Early groups
# ------------------------------------------------------------------------------

# The stage goes on the driver's output net, in front of the group's pins
# only, so a gate's enable and a shared driver's other loads keep their
# time. It stands at the pins' centre, which also shortens the wire that
# the registers see.
# The target is the mean before the first round, since every delayed group
# moves the mean and a moving target draws more groups in at each round.
set step   [dict create]
set added  0
set target [registers_mean $groups]
for {set round 0} {$round < $eco_rounds} {incr round} {
  set changed {}
  dict for {driver pins} $groups {
    set mean  [group_mean $pins]
    set short [expr { $target - $mean }]
    set last  [expr { [dict exists $step $driver] ? [dict get $step $driver] : 24.0 }]
    if { $short < $eco_tolerance || $short < $last / 2.0 } {
      continue
    }
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
      set x [expr { $x + $px }]
      set y [expr { $y + $py }]
    }
    set location [list [ord::dbu_to_microns [expr { $x / [llength $pins] }]] \
                       [ord::dbu_to_microns [expr { $y / [llength $pins] }]]]
    set loads {}
    foreach pin $pins {
      lappend loads [get_full_name $pin]
    }
    insert_buffer -buffer_cell $delay_cell -net [$net getName] -load_pins [get_pins $loads] \
      -location $location -buffer_name eco_clock_$added -net_name eco_clock_${added}_net
    incr added
    lappend changed [list $driver $mean]
  }
  if { ![llength $changed] } {
    break
  }
  foreach item $changed {
    lassign $item driver before
    set gained [expr { [group_mean [dict get $groups $driver]] - $before }]
    if { $gained > 1.0 } {
      dict set step $driver $gained
    }
  }
  puts [format "ECO: clock round %d, %d groups delayed to %.1f ps at SS" \
    [expr { $round + 1 }] [llength $changed] $target]
}

# ------------------------------------------------------------------------------
# Port drivers
# ------------------------------------------------------------------------------

# The floorplan's port buffers skip inputs held by case analysis, so
# test_mode drove its whole net from the pin (0.739 ns at SS, run 026). An
# input whose loads see an edge over the limit gets a buffer beside its pin.
set port_cell  BUFx12f_ASAP7_75t_L
set port_limit [expr { 0.9 * 320.0 }]
set buffered   {}
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net   [[$bterm getNet] getName]
  set loads [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction == input"]
  set slow 0
  foreach pin $loads {
    if { [get_property $pin slew_max_rise] > $port_limit || [get_property $pin slew_max_fall] > $port_limit } {
      set slow 1
    }
  }
  if { !$slow } {
    continue
  }
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
                     [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  insert_buffer -buffer_cell $port_cell -net $net -load_pins $loads \
    -location $location -buffer_name eco_port_[llength $buffered] -net_name eco_port_[llength $buffered]_net
  lappend buffered [get_full_name $port]
}
puts "ECO: port buffers on [llength $buffered] inputs: $buffered"

set arrivals {}
dict for {driver pins} $groups {
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
puts [format "ECO: clock added %d stages, resized %d drivers; registers %.1f to %.1f ps at SS, mean %.1f ps" \
  $added [llength $resized] [lindex $arrivals 0] [lindex $arrivals end] [registers_mean $groups]]
