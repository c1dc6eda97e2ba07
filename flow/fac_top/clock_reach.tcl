# ------------------------------------------------------------------------------
# clock_reach.tcl : repeaters on long single-register clock wires
# ------------------------------------------------------------------------------

# The balance stage puts its delay buffer at the leaf driver, and an eject
# buffer register of run 034 stood 152 um from its balance buffer: its clock
# pin read 505 ps of slew at TT and failed the pulse width at SS. Each clock
# net that drives one register more than 40 um away gets BUFx4
# repeaters along the straight line, the last one beside the register.

set block         [ord::get_db_block]
set reach_master  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set reach         [expr { 40 * [$block getDbUnitsPerMicron] }]
set reach_added   0
set reach_nets    0

foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] != 1 } {
    continue
  }
  set load [lindex $loads 0]
  set master [[$load getInst] getMaster]
  if { [$master isBlock] || ![$master isSequential] } {
    continue
  }
  lassign [$driver getAvgXY] ok x0 y0
  lassign [[$load getInst] getLocation] x1 y1
  set distance [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  if { $distance <= $reach } {
    continue
  }

  # repeaters from the register back towards the driver
  set count [expr { int(ceil(double($distance) / $reach)) }]
  set feed  $net
  $load disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr { double($index) / $count }]
    set name   "clock_reach_$reach_added"
    set buffer [odb::dbInst_create $block $reach_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $buffer setLocation [expr { int($x0 + ($x1 - $x0) * $fraction) }] [expr { int($y0 + ($y1 - $y0) * $fraction) }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    set feed $output
    incr reach_added
  }
  $load connect $feed
  incr reach_nets
}
puts "CTS: $reach_added clock repeaters on $reach_nets long register clock wires"
