# ------------------------------------------------------------------------------
# west_spine.tcl : drivers of the west edge channel's eastbound nets at the spine
# ------------------------------------------------------------------------------

# The banks block M2 to M6, so a net from the west edge channel to the rest
# of the top climbs or drops in the channel to the spine and runs east
# along it. The channel keeps 84 um of rows round the spine for the west
# ring inputs' logic and hold buffers (tapcell.tcl). Repair on placement
# reads straight wires, and a straight wire from the channel to the ring
# stop crosses u_bank2, so the buffers it put on the west ring registers'
# outputs were legalised down the channel beside u_bank2: on the dateline
# RTL's placement (run 037), 270 buffers and inverters with sinks east of
# the channel stood 10 to 60 um below the spine. Their nets filled the
# channel's vertical tracks (up to 40 wires on 32 tracks a gcell at x 0 to
# 12 um, y 80 to 100 um) and global routing took them round u_bank2 along
# the south strip: a 116 um hop routed 264 um, and the path from
# west_flit[75] read -590 ps with ideal clocks.
#
# west_spine_drivers moves each buffer or inverter of the channel whose
# net leaves the channel, and each buffer or inverter that feeds only such
# cells, into the channel's rows beside the spine, keeping its x. The
# caller legalises afterwards. Registers, the clock tree and the cells of
# the ring inputs' own nets, their port buffers, reset gates and hold
# buffers, keep their places, since those nets stay in the channel.
proc west_spine_drivers { } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set north [[$block findInst u_bank0] getBBox]
  set south [[$block findInst u_bank2] getBBox]
  set channel_x  [expr {min([$north xMin], [$south xMin])}]
  set spine_low  [$south yMax]
  set spine_high [$north yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # buffers and inverters of the channel outside the spine's rows
  set candidates {}
  foreach inst [$block getInsts] {
    if { [$inst isFixed] } {
      continue
    }
    set master [$inst getMaster]
    if { [$master isSequential] || [$master getType] ne "CORE" } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] > $channel_x || ([$box yMin] >= $spine_low && [$box yMax] <= $spine_high) } {
      continue
    }
    set inputs 0
    set output NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        incr inputs
      } elseif { [$iterm isOutputSignal] } {
        set output [$iterm getNet]
      }
    }
    if { $inputs == 1 && $output ne "NULL" && [$output getSigType] ne "CLOCK" } {
      lappend candidates $inst $output
    }
  }

  # a cell is moved when a sink of its net lies east of the channel or is
  # itself moved; repeat until no cell is added
  set moved [dict create]
  set added 1
  while { $added } {
    set added 0
    foreach {inst net} $candidates {
      if { [dict exists $moved [$inst getName]] } {
        continue
      }
      foreach sink [$net getITerms] {
        set sink_inst [$sink getInst]
        if { $sink_inst eq $inst || ![$sink isInputSignal] } {
          continue
        }
        if { [[$sink_inst getBBox] xMin] >= $channel_x || [dict exists $moved [$sink_inst getName]] } {
          dict set moved [$inst getName] $inst
          set added 1
          break
        }
      }
    }
  }

  dict for {name inst} $moved {
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set target [expr {$y < $spine_low ? $spine_low : $spine_high - $height}]
    set target [expr {$row_height * int(round($target / double($row_height)))}]
    $inst setLocation $x $target
  }
  utl::info FLW 990 "west channel: [dict size $moved] drivers of eastbound nets moved beside the spine"
  return [dict size $moved]
}
