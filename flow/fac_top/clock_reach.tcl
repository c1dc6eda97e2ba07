# ------------------------------------------------------------------------------
# clock_reach.tcl : repeaters on long single-register clock wires
# ------------------------------------------------------------------------------

# The balance stage puts its delay buffer at the leaf driver, and an eject
# buffer register of run 034 stood 152 um from its balance buffer: its clock
# pin read 505 ps of slew at TT and failed the pulse width at SS. Each clock
# net that drives one register more than 40 um away gets BUFx4
# repeaters along its path, the last one beside the register.
#
# In run 035 two chains ran straight from the west edge channel to the
# south strip across u_bank2, and legalisation put their repeaters in the
# rows on either side of it, so one 110 um wire crossed the bank between
# two BUFx4 (41 fF, 72 ps at FF on global routes). A wire whose straight
# line crosses a partition or the PHY therefore runs along x first or along
# y first, whichever passes over no block.

set block         [ord::get_db_block]
set reach_master  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set reach         [expr { 40 * [$block getDbUnitsPerMicron] }]
set ::reach_step  [expr { 2 * [$block getDbUnitsPerMicron] }]
set reach_added   0
set reach_nets    0
set reach_round   0

set ::reach_blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::reach_blocks [$inst getBBox]
  }
}

# length in dbu of the polyline that lies over a block, sampled every 2 um
proc reach_blocked { points } {
  set blocked 0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start xa ya
    lassign $end xb yb
    set length [expr { abs($xb - $xa) + abs($yb - $ya) }]
    set samples [expr { max(1, int($length / $::reach_step)) }]
    for {set index 0} {$index <= $samples} {incr index} {
      set x [expr { $xa + ($xb - $xa) * $index / double($samples) }]
      set y [expr { $ya + ($yb - $ya) * $index / double($samples) }]
      foreach box $::reach_blocks {
        if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
          set blocked [expr { $blocked + $length / double($samples) }]
          break
        }
      }
    }
  }
  return $blocked
}

# point at a fraction of the polyline's Manhattan length
proc reach_point { points fraction } {
  set total 0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    set total [expr { $total + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1]) }]
  }
  set wanted [expr { $total * $fraction }]
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start xa ya
    lassign $end xb yb
    set length [expr { abs($xb - $xa) + abs($yb - $ya) }]
    if { $wanted <= $length || $end eq [lindex $points end] } {
      set part [expr { $length > 0 ? min(1.0, $wanted / double($length)) : 1.0 }]
      return [list [expr { int($xa + ($xb - $xa) * $part) }] [expr { int($ya + ($yb - $ya) * $part) }]]
    }
    set wanted [expr { $wanted - $length }]
  }
}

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

  # path round the blocks
  set path {}
  set least ""
  foreach candidate [list [list [list $x0 $y0] [list $x1 $y1]] \
                          [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]] \
                          [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]] {
    set blocked [reach_blocked $candidate]
    if { $least eq "" || $blocked < $least } {
      set least $blocked
      set path  $candidate
    }
    if { $blocked == 0 } {
      break
    }
  }
  if { $least > 0 } {
    utl::warn FLW 985 "CTS: clock wire to [[$load getInst] getName] crosses a block on every path"
  }
  if { [llength $path] > 2 } {
    incr reach_round
  }

  # repeaters from the driver towards the register
  set count [expr { int(ceil(double($distance) / $reach)) }]
  set feed  $net
  $load disconnect
  for {set index 1} {$index <= $count} {incr index} {
    lassign [reach_point $path [expr { double($index) / $count }]] x y
    set name   "clock_reach_$reach_added"
    set buffer [odb::dbInst_create $block $reach_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    set feed $output
    incr reach_added
  }
  $load connect $feed
  incr reach_nets
}
puts "CTS: $reach_added clock repeaters on $reach_nets long register clock wires, $reach_round of them round a block"
