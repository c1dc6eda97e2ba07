# ------------------------------------------------------------------------------
# cts_prepare.tcl : clock wires and SRAM clock pins before the tree
# ------------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5, which has about 19.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own and clocks them far
# from the registers. Their clock pins leave the clock net here, and
# cts_repair.tcl connects them to the tree net whose arrival they need.
# Only partitions set SRAM_CLOCK_ADVANCE. The top's hardened blocks stay on
# the tree, which balances them by the insertion delay of their views.
set ::sram_clock_pins {}
if { [info exists ::env(SRAM_CLOCK_ADVANCE)] } {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
puts "CTS: [llength $::sram_clock_pins] macro clock pins held off the tree"
