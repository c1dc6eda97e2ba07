# ------------------------------------------------------------------------------
# eco_top.tcl : clock groups, block clock pins, slow clock wires and port drivers
# ------------------------------------------------------------------------------

# The tree stage balances the register groups of clk with placement and
# global-routing parasitics, and the two differ from the extracted wires by
# -28 to +51 ps per group at SS (run 027, the same database read both ways):
# the long clock nets of the tree's upper levels extract up to 46% more
# capacitance than their global routes estimate, and others less, so no
# scaling of the estimate mends it. On the routed top the groups that came
# out early capture the eject buffers' and the ring stop's output data
# (setup -83.9 ps at SS) and hold the west ring's port registers (port skew
# 82.0 ps). Here each group of registers on one clock driver whose data
# inputs miss setup, or which is a port group before the window, gets BUFx4
# stages in front of its registers, one a round, while the hold slack of
# its data inputs at FF and the setup slack of its outputs leave room for
# the stage. Registers on a long clock wire get a driver beside them, each
# hardened block's clock pin that comes early against the registers' mean
# less the block's lead gets stages in front of its tap, and the input
# ports whose loads see a slow edge a buffer at the pin. Runs in
# eco.tcl with the extracted parasitics loaded: the nets that it creates
# have none until the next extraction, so each round reads a few ps short.

source [file join [file dirname [info script]] phy_supply.tcl]

set block          [ord::get_db_block]
set delay_cell     BUFx4_ASAP7_75t_L
set eco_tolerance  8.0
set eco_rounds     6
set setup_margin   $::env(ECO_SETUP_MARGIN)
set hold_margin    $::env(ECO_HOLD_MARGIN)
# Port registers, and how far before the mean of all registers they may
# take the clock at SS (the limit is 46.9 ps on the sign-off's scale, which
# reads about 7% below this session's derated arrivals).
set port_patterns  $::env(TOP_ECO_PORT_REGISTERS)
set port_lead      25.0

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

proc group_mean_early { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_min_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Worst setup and hold slack of the group's data inputs, and worst setup
# slack of its outputs.
proc group_slacks { pins } {
  set setup 1e9
  set hold  1e9
  set out   1e9
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    foreach data [get_pins -quiet $cell/D] {
      set setup [expr { min($setup, [get_property $data slack_max]) }]
      set hold  [expr { min($hold, [get_property $data slack_min]) }]
    }
    foreach output [get_pins -quiet [list $cell/Q $cell/QN]] {
      set out [expr { min($out, [get_property $output slack_max]) }]
    }
  }
  return [list $setup $hold $out]
}

proc is_port_group { pins patterns } {
  foreach pin $pins {
    foreach pattern $patterns {
      if { [string match $pattern [get_full_name $pin]] } {
        return 1
      }
    }
  }
  return 0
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
# Long clock wires
# ------------------------------------------------------------------------------

# Where a register's clock pin sees an edge over eco_clock_slew, a BUFx4
# goes beside the slow pins of its net and drives them; a net that runs
# further than eco_clock_reach from its driver gets repeaters along the
# straight line as well, so that no new input sees the long wire whole. In
# run 027 one forward FIFO register at x = 2 um hung on a balance buffer at
# x = 153 um (449 ps of clock slew at TT, minimum pulse width -26.5 ps).
set eco_clock_slew  75.0
set eco_clock_reach 70.0
set eco_upsize      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set slow_nets [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  if { [get_property $pin slew_max_rise] <= $eco_clock_slew } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  dict lappend slow_nets [[$iterm getNet] getName] [get_full_name $pin]
}
set repeaters 0
dict for {net_name loads} $slow_nets {
  set x 0
  set y 0
  foreach name $loads {
    lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] px py
    set x [expr { $x + $px }]
    set y [expr { $y + $py }]
  }
  set x [expr { $x / [llength $loads] }]
  set y [expr { $y / [llength $loads] }]
  set driver ""
  foreach other [[$block findNet $net_name] getITerms] {
    if { [$other isOutputSignal] } { set driver [$other getInst] }
  }
  lassign [$driver getLocation] dx dy
  set reach [ord::dbu_to_microns [expr { abs($x - $dx) + abs($y - $dy) }]]
  # Slow pins all round their driver: the driver is too weak for its net,
  # and goes up one size.
  if { $reach < $eco_clock_reach / 4.0 } {
    set master [[$driver getMaster] getName]
    set index  [lsearch -exact $eco_upsize $master]
    if { $index >= 0 && $index < [llength $eco_upsize] - 1 } {
      replace_cell [get_cells [$driver getName]] [lindex $eco_upsize [expr { $index + 1 }]]
      puts [format "ECO: clock net %s, %d slow pins round its driver, %s to %s" \
        $net_name [llength $loads] $master [lindex $eco_upsize [expr { $index + 1 }]]]
    } else {
      puts "ECO: clock net $net_name, [llength $loads] slow pins round its driver $master, left"
    }
    continue
  }
  set count [expr { max(1, int(ceil($reach / $eco_clock_reach))) }]
  # From the loads back towards the driver: each buffer drives the one
  # before it.
  set targets $loads
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr { double($index) / $count }]
    set location [list [ord::dbu_to_microns [expr { round($x + ($dx - $x) * $fraction) }]] \
                       [ord::dbu_to_microns [expr { round($y + ($dy - $y) * $fraction) }]]]
    set net [[sta::sta_to_db_pin [get_pins [lindex $targets 0]]] getNet]
    set buffer [insert_buffer -buffer_cell $delay_cell -net [$net getName] -load_pins [get_pins $targets] \
      -location $location -buffer_name eco_clock_wire_$repeaters -net_name eco_clock_wire_${repeaters}_net]
    set targets [list [get_full_name $buffer]/A]
    incr repeaters
  }
  puts [format "ECO: clock net %s, %d slow pins %.0f um from its driver, %d buffers" \
    $net_name [llength $loads] $reach $count]
}

# ------------------------------------------------------------------------------
# Early groups
# ------------------------------------------------------------------------------

# A stage goes on the driver's output net in front of the group's pins
# only, at their centre, so a gate's enable and a shared driver's other
# loads keep their time. Where the driver is a buffer or an inverter that
# drives the group's pins alone, the stage goes in front of the driver's
# input instead, at the driver, so that the group's own net keeps its pins
# and its wires: in run 032 the west ring's six port groups got 13 stages
# at their pins' centres, in the 12 x 24 um at the ring input pins that
# already hold 480 hold buffers and 148 registers, and the route that lays
# the block again stalled there (1,313 of 1,329 markers after iteration
# 5, against 279 of 7,872 in the route stage's iteration 1). The mean of
# all registers is taken once, before the first round, since each delayed
# group moves it.
set step   [dict create]
set added  0
set held   [dict create]
# Groups whose pins the wire buffers above split over two nets stay as they
# are.
set split  [dict create]
dict for {driver pins} $groups {
  set nets {}
  foreach pin $pins {
    lappend nets [[[sta::sta_to_db_pin $pin] getNet] getName]
  }
  if { [llength [lsort -unique $nets]] > 1 } {
    dict set split $driver 1
  }
}
# The driver's input pin and the driver's place, where the driver of a
# group's net is a buffer or an inverter with no load but the group's
# pins; otherwise empty.
proc stage_ahead_of_driver { net sink count } {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $driver eq "" || $loads != $count || [llength [$net getBTerms]] } {
    return ""
  }
  set master [[$driver getMaster] getName]
  if { ![string match BUF* $master] && ![string match INV* $master] } {
    return ""
  }
  set input [$driver findITerm A]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    return ""
  }
  set output [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
  set pin    [get_pins -of_objects [get_cells -of_objects $output] -filter "direction == input"]
  if { [llength $pin] != 1 } {
    return ""
  }
  lassign [$driver getLocation] x y
  return [list $pin [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
}

set ahead_of_driver 0
set target [registers_mean $groups]
for {set round 0} {$round < $eco_rounds} {incr round} {
  set changed {}
  dict for {driver pins} $groups {
    if { [dict exists $split $driver] } {
      continue
    }
    lassign [group_slacks $pins] setup hold out
    set mean  [group_mean $pins]
    set need 0.0
    if { $setup < $setup_margin } {
      set need [expr { $setup_margin - $setup }]
    }
    if { [is_port_group $pins $port_patterns] && $mean < $target - $port_lead } {
      set need [expr { max($need, $target - $port_lead - $mean) }]
    }
    lassign [expr { [dict exists $step $driver] ? [dict get $step $driver] : {24.0 14.0} }] late early
    if { $need < $eco_tolerance || $need < $late / 2.0 } {
      continue
    }
    if { $hold - $early < $hold_margin || $out - $late < $setup_margin } {
      dict set held $driver [format "%.1f ps short, hold %.1f ps, output setup %.1f ps" $need $hold $out]
      continue
    }
    dict unset held $driver
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set ahead [stage_ahead_of_driver $net [lindex $pins 0] [llength $pins]]
    if { $ahead ne "" } {
      lassign $ahead input_pin location
      insert_buffer -buffer_cell $delay_cell -net [get_full_name [get_nets -of_objects $input_pin]] \
        -load_pins $input_pin -location $location \
        -buffer_name eco_clock_$added -net_name eco_clock_${added}_net
    } else {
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
    }
    incr ahead_of_driver [expr { $ahead ne "" }]
    incr added
    lappend changed [list $driver $mean [group_mean_early $pins]]
  }
  if { ![llength $changed] } {
    break
  }
  foreach item $changed {
    lassign $item driver before before_early
    set pins [dict get $groups $driver]
    set gained       [expr { [group_mean $pins] - $before }]
    set gained_early [expr { [group_mean_early $pins] - $before_early }]
    if { $gained > 1.0 && $gained_early > 1.0 } {
      dict set step $driver [list $gained $gained_early]
    }
  }
  puts [format "ECO: clock round %d, %d groups delayed (mean of all registers %.1f ps at SS)" \
    [expr { $round + 1 }] [llength $changed] $target]
}
dict for {driver reason} $held {
  puts "ECO: clock group $driver left, $reason"
}
puts "ECO: $ahead_of_driver clock stages in front of their group's driver, $added in all"


# ------------------------------------------------------------------------------
# Block clock pins
# ------------------------------------------------------------------------------

# The tree stage taps each hardened block's clock pin at the registers'
# mean less the block's lead, on global routes and on the blocks'
# global-routing views, whose leads read 9 to 16 ps over the routed views'.
# On the routed top of run 028 the partitions' registers, at their clock
# pin plus the lead, came 35 to 70 ps before the top's registers at SS and
# FF. The partitions' port budgets count from the top's mean (make budgets),
# so each early block pin gets BUFx4 stages in front of its tap, one a
# round, until it lies within eco_block_tolerance of the mean less its
# routed view's lead (ECO_BLOCK_LEADS, on this session's extraction, as the
# views are). The stages go beside the tap. A late pin is reported and left.
set eco_block_tolerance 12.0
set block_leads [dict create]
foreach {master lead} $::env(ECO_BLOCK_LEADS) {
  if { ![string is double -strict $lead] } {
    error "ECO_BLOCK_LEADS '$::env(ECO_BLOCK_LEADS)': no lead for $master"
  }
  dict set block_leads $master $lead
}
foreach master {fac_bank fac_dram dram_phy} {
  if { ![dict exists $block_leads $master] } {
    error "ECO_BLOCK_LEADS '$::env(ECO_BLOCK_LEADS)': no lead for $master"
  }
}
proc block_taps { block leads } {
  set taps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![[$inst getMaster] isBlock] || ![dict exists $leads $master] } {
      continue
    }
    set iterm [$inst findITerm clk]
    set tap ""
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } { set tap [$other getInst] }
    }
    lappend taps [list [$inst getName]/clk $tap [dict get $leads $master]]
  }
  return $taps
}
set block_stages 0
set block_step [dict create]
for {set round 0} {$round < $eco_rounds} {incr round} {
  set moved {}
  foreach entry [block_taps $block $block_leads] {
    lassign $entry pin tap lead
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set offset  [expr { $arrival - ($target - $lead) }]
    set step    [expr { [dict exists $block_step $pin] ? [dict get $block_step $pin] : 24.0 }]
    if { $round == 0 } {
      puts [format "ECO: block pin %s %.1f ps from the mean less its lead %.1f ps" $pin $offset $lead]
    }
    if { $offset >= -$eco_block_tolerance || -$offset < $step / 2.0 } {
      continue
    }
    set input [$tap findITerm A]
    lassign [$tap getLocation] x y
    insert_buffer -buffer_cell $delay_cell -net [[$input getNet] getName] \
      -load_pins [get_pins [$tap getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_block_clock_$block_stages -net_name eco_block_clock_${block_stages}_net
    incr block_stages
    lappend moved [list $pin $arrival]
  }
  if { ![llength $moved] } {
    break
  }
  foreach item $moved {
    lassign $item pin before
    set gained [expr { [get_property [get_pins $pin] arrival_max_rise] - $before }]
    if { $gained > 1.0 } {
      dict set block_step $pin $gained
    }
  }
}
foreach entry [block_taps $block $block_leads] {
  lassign $entry pin tap lead
  set offset [expr { [get_property [get_pins $pin] arrival_max_rise] - ($target - $lead) }]
  set state [expr { $offset > $eco_block_tolerance ? "late, left" : ($offset < -$eco_block_tolerance ? "early, left" : "in place") }]
  puts [format "ECO: block pin %s now %.1f ps from the mean less its lead (%s)" $pin $offset $state]
}
puts "ECO: block clock pins took $block_stages stages"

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
puts [format "ECO: clock added %d stages and %d wire buffers; registers %.1f to %.1f ps at SS, mean %.1f ps" \
  $added $repeaters [lindex $arrivals 0] [lindex $arrivals end] [registers_mean $groups]]

# Hold endpoints that the stages above leave for the repair, by pin.
set short [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
  dict incr short [get_property [$path_end pin] lib_pin_name]
}
puts "ECO: hold endpoints under [format %.0f $hold_margin] ps after the clock stages, by pin: $short"
