# ------------------------------------------------------------------------------
# scan_swap.tcl : replace plain flops with scan flops
# ------------------------------------------------------------------------------

# scan_replace crashes on this platform, so each DFFHQN is rebuilt as the SDFH
# of the same drive and threshold by odb. Both have only QN, so the logic is
# unchanged. SI stays open until scan_stitch.tcl orders the chains by
# location. Reset synchroniser flops are left as they are, because their
# release must not depend on shift data.

set block [ord::get_db_block]
set db    [ord::get_db]

set ::sync_patterns {*.sync_first* *.sync_second* *.hold_first* *.hold_second*}
set scan_enable   [[$block findBTerm scan_en] getNet]

proc is_reset_sync { name } {
  foreach pattern $::sync_patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    continue
  }
  set name [$inst getName]
  if { [is_reset_sync $name] } {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 910 "scan swap: $swapped flops replaced, [llength $kept] reset synchroniser flops kept"
foreach name $kept {
  utl::info FLW 911 "  kept $name"
}
