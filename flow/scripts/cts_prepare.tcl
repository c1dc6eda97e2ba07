# ------------------------------------------------------------------------------
# cts_prepare.tcl : clock wires and macro clock pins before the tree
# ------------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5, which has about 19.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own. It clocked the
# bank's SRAMs after its registers, and at the top it balanced the blocks
# by their views' clock-tree path and put the top's registers 3.7 ns late.
# Every macro clock pin of clk leaves the net here, with the lead on the
# registers' mean arrival that MACRO_CLOCK_ADVANCE gives its master, and
# macro_clock.tcl taps it back after the tree.
set ::macro_clock_pins {}
set advance [dict create {*}$::env(MACRO_CLOCK_ADVANCE)]
set block   [ord::get_db_block]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![dict exists $advance $master] } {
    utl::error FLW 993 "CTS: no clock advance given for $master"
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [dict get $advance $master]]
  $iterm disconnect
}
puts "CTS: [llength $::macro_clock_pins] macro clock pins held off the tree"
