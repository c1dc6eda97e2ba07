# ------------------------------------------------------------------------------
# layout_dump.tcl : instance outlines of the placed top for its picture
# ------------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set stream [open $::env(LAYOUT_DUMP) w]
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if { [$master getType] == "BLOCK" } {
    set kind block
  } elseif { [string match u_ring_west.* [$inst getName]] || [string match u_ring_east.* [$inst getName]] } {
    set kind edge
  } elseif { [$master isSequential] } {
    set kind flop
  } else {
    set kind cell
  }
  puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
