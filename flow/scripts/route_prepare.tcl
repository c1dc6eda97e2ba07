# ------------------------------------------------------------------------------
# route_prepare.tcl : net repair and clock rules before routing
# ------------------------------------------------------------------------------

# PRE_DETAIL_ROUTE_TCL of the DRAM partition. It edits the global-routing
# database in memory only, so 5_1_grt.odb and the views written from it stay
# as they are.

set block [ord::get_db_block]

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells as they stand, so that only new, resized and moved ones are
# legalised.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Nets with SE loads
set scan_nets {}
foreach pin [get_pins -hierarchical */SE] {
  set net [get_nets -of_objects $pin]
  if { $net ne "" } {
    dict set scan_nets [get_full_name $net] 1
  }
}

# ------------------------------------------------------------------------------
# Slew repair
# ------------------------------------------------------------------------------

# Four nets, each a weak register output or gate driving a long wire, read
# 290 to 319 ps on global routes and 325 to 385 ps once routed, so every
# other net is repaired to 20% under the limit. The scan-enable nets are
# split by location below instead. The resizer must run before that split,
# because it stops with EST-0104 once nets are made in odb.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_touch [get_nets [dict keys $scan_nets]]
repair_design -slew_margin 20
unset_dont_touch [get_nets [dict keys $scan_nets]]

# ------------------------------------------------------------------------------
# Scan-enable split
# ------------------------------------------------------------------------------

# Scan-enable nets route slower than their global routes promise. One BUFx24
# with 100 SE pins read 314 ps on global routes and 394 ps at sign-off
# (run 026), against the library's 320 ps. Every scan-enable net above 65%
# of that limit on global routes is split by location, so that each new
# buffer drives one compact group of at most 24 pins.
set slew_limit    320
set slew_share    0.65
set group_size    24
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

proc pin_center { pin } {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Halves a group along its longer side until each part is small enough.
proc split_by_location { pins size } {
  if { [llength $pins] <= $size } {
    return [list $pins]
  }
  set points {}
  foreach pin $pins {
    lappend points [concat [list $pin] [pin_center $pin]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_location [lrange $sorted 0 [expr { $half - 1 }]] $size] \
                 [split_by_location [lrange $sorted $half end] $size]]
}


set added {}
foreach name [lsort [dict keys $scan_nets]] {
  set net   [get_nets $name]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set worst 0.0
  foreach pin $loads {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  if { $worst <= $slew_share * $slew_limit || [llength $loads] <= $group_size } {
    continue
  }

  set groups [split_by_location $loads $group_size]
  puts [format "ROUTE: %s, %d loads at %.0f ps, split into %d groups" \
    $name [llength $loads] $worst [llength $groups]]
  # insert_buffer stops in the detailed placer here with a floating-point
  # exception (Opendp::pointOffMacro), so each buffer is made in odb, put at
  # its group's centre and legalised below.
  foreach group $groups {
    set index  [llength $added]
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$index]
    set split  [odb::dbNet_create $block scan_enable_split_$index]
    foreach pin $group {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $split
    }
    [$buffer findITerm A] connect [sta::sta_to_db_net $net]
    [$buffer findITerm Y] connect $split

    set xs [lmap pin $group { lindex [pin_center $pin] 0 }]
    set ys [lmap pin $group { lindex [pin_center $pin] 1 }]
    $buffer setLocation [expr { [::tcl::mathop::+ {*}$xs] / [llength $xs] }] \
                        [expr { [::tcl::mathop::+ {*}$ys] / [llength $ys] }]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }
}
puts "ROUTE: [llength $added] scan-enable buffers added"

# ------------------------------------------------------------------------------
# Queue clock roots
# ------------------------------------------------------------------------------

# The 32 entry clock gates of u_queue and the root buffers of their trees
# stand within about 4 x 3 um around (93, 28) um, and with double spacing
# their nets left V3 and M4 faults there that six router iterations did not
# clear (run 026). These short nets are routed with the default rule.
set cleared 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getNonDefaultRule] ne "NULL"
       && ([string match {u_queue.g_entry*.entry_clk} $name]
           || [string match {clknet_0_u_queue.g_entry*.entry_clk} $name]) } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "ROUTE: default rule on $cleared queue clock nets"

# ------------------------------------------------------------------------------
# Pin access
# ------------------------------------------------------------------------------

# The M2 wire of _10008_ from the inverter _21158_, which abuts this
# register, ended in the register's keep-out, and the fault stood through
# six router iterations (run 026). The register moves two sites to the
# right, where its row is free.
set moved [$block findInst {g_stage\[1\].u_stage.g_entry\[0\].data_low_q\[47\]$_DFF_P_}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setLocation [expr { $x + 2 * $site_width }] $y

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

# Only new, resized and moved cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && $inst ne $moved
       && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set box [$moved getBBox]
set dbu [$block getDbUnitsPerMicron]
puts [format "ROUTE: %s at %.3f %.3f um" [$moved getName] \
  [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_prepare.rpt

estimate_parasitics -global_routing
foreach buffer $added {
  set net [get_nets [[[$buffer findITerm Y] getNet] getName]]
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  puts [format "ROUTE: %s, %d loads at %.0f ps" [$buffer getName] \
    [llength [get_pins -of_objects $net -filter "direction == input"]] $worst]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
