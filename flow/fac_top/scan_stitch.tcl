# ------------------------------------------------------------------------------
# scan_stitch.tcl : top chains 20 to 23 ordered by placed location
# ------------------------------------------------------------------------------

# Chains 0 to 19 run inside the partitions. The top's clk flops are split
# into chains 20 to 22 by bands from south to north, each walked clock net
# by clock net in strips of alternating direction, and its cfg_clk flops
# form chain 23. The RTL ties
# scan_out[23:20] low, so each tie is replaced by a buffer after the chain's
# last flop.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::strip_height [expr {round(5.4 * $dbu)}]
set buffer_master  [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

source $::env(FLOW_SCRIPTS)/scan_order.tcl

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Clock port that a flop's clock pin comes from, through clock gates and buffers
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if { $input == "NULL" } {
      set input [$gate findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set clk_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set entry [list $inst {*}[location $inst]]
  switch [clock_root $inst] {
    clk     { lappend clk_flops $entry }
    cfg_clk { lappend cfg_flops $entry }
    default { utl::error FLW 980 "[$inst getName] has no clock from clk or cfg_clk" }
  }
}

set clk_flops [lsort -integer -index 2 $clk_flops]
set band_size [expr {int(ceil([llength $clk_flops] / 3.0))}]
set chains [dict create]
for {set band 0} {$band < 3} {incr band} {
  set members [lrange $clk_flops [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
  dict set chains [expr {20 + $band}] [chain_order $members]
}
dict set chains 23 [chain_order $cfg_flops]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

dict for {chain order} $chains {
  if { [llength $order] == 0 } {
    utl::error FLW 981 "scan chain $chain has no flops"
  }

  # scan input, past any port buffer
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  [[lindex $order 0] findITerm SI] connect $net

  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [[lindex $order [expr {$index - 1}]] findITerm QN]
    [[lindex $order $index] findITerm SI] connect [$previous getNet]
  }

  # scan output, back through any port buffer to the tie cell
  set bterm  [$block findBTerm "scan_out\[$chain\]"]
  set net    [$bterm getNet]
  set load   $bterm
  set driver [driver_of $net]
  while { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set load   [[$driver getInst] findITerm A]
    set net    [$load getNet]
    set driver [driver_of $net]
  }
  if { $driver == "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 982 "scan_out\[$chain\] is not tied low in the netlist"
  }

  # The last flop's QN also carries functional data, so the wire to the pin
  # hangs on a buffer beside that flop and never loads the functional net.
  set tail     [lindex $order end]
  set tail_net [[$tail findITerm QN] getNet]
  set buffer   [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set out_net  [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm A] connect $tail_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$tail getLocation]
  $buffer setPlacementStatus PLACED
  $load disconnect
  $load connect $out_net
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  utl::info FLW 983 "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Buffers from timing-driven placement join the supplies here.
global_connect
estimate_parasitics -placement
