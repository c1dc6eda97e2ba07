# ------------------------------------------------------------------------------
# port_timing.tcl : worst slack at every port of fac_top
# ------------------------------------------------------------------------------

# HANDOFF_SIDE=design times the routed top with its SPEF in openroad and
# writes the port constraints that the model side reads; HANDOFF_SIDE=model
# times the Liberty model in a wrapper, in sta.

set side   $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUT)

suppress_msg 1212

# ------------------------------------------------------------------------------
# Design or model
# ------------------------------------------------------------------------------

if { $side eq "design" } {
  foreach liberty $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty
  }
  read_db $::env(HANDOFF_ODB)

  # Port delays from the ideal clock edge: before the tree the SDC's
  # at_mean_arrival gives the clock alone, and the model's arcs count from
  # its clock pin.
  set ::clock_tree_built 0
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # write_timing_model sets the SDC's derates aside while it measures, so the
  # model carries none and the design is timed without them too.
  unset_timing_derate

  # Port constraints for the model side, one command a line, with the
  # output loads apart
  write_sdc -no_timestamp $output/design.sdc
  set stream [open $output/design.sdc]
  set lines  [split [read $stream] "\n"]
  close $stream
  set commands {}
  set command  ""
  foreach line $lines {
    append command $line "\n"
    if { [info complete $command] && ![regexp {\\\n$} $command] } {
      lappend commands [string trim $command]
      set command ""
    }
  }
  set stream [open $output/ports.sdc w]
  set loads  [open $output/loads.sdc w]
  foreach command $commands {
    if { $command eq "" || [regexp {get_pins|get_cells|get_nets|get_lib_cells|set_timing_derate} $command] } {
      continue
    }
    puts [expr {[string match "set_load *" $command] ? $loads : $stream}] $command
  }
  close $stream
  close $loads

  # The model is written with the output loads set aside, so the ports are
  # first timed without them. The SPEF follows the loads, because a load set
  # after a SPEF is timed wrongly until the SPEF is read again.
  set_load 0 [all_outputs]
  read_spef $::env(HANDOFF_SPEF)

  # Wrapper around the model, ports as the routed top's
  set buses [dict create]
  set scalars {}
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set direction [string tolower [$bterm getIoType]]
    if { [regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base index] } {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      lappend scalars [$bterm getName]
      dict set directions [$bterm getName] $direction
    }
  }
  set names [lsort [concat $scalars [dict keys $buses]]]
  set stream [open $output/wrapper.v w]
  puts $stream "module fac_top_wrapper ([join $names {, }]);"
  foreach name $names {
    if { [dict exists $buses $name] } {
      set indices [dict get $buses $name]
      puts $stream "  [dict get $directions $name] \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
    } else {
      puts $stream "  [dict get $directions $name] $name;"
    }
  }
  puts $stream "  fac_top u_model ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $stream "endmodule"
  close $stream
} else {
  read_liberty -max $::env(HANDOFF_LIBERTY)
  read_liberty -min $::env(HANDOFF_EARLY_LIBERTY)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design fac_top_wrapper
  read_sdc $::env(HANDOFF_SDC)
}

# ------------------------------------------------------------------------------
# Slack at each port
# ------------------------------------------------------------------------------

proc slack_text { value } {
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    return none
  }
  return [format %.2f $value]
}

proc write_ports { path } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set stream [open $path w]
  set count 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if { [lsearch -exact $clock_ports $name] >= 0 } {
      continue
    }
    set setup [slack_text [get_property $port slack_max]]
    set hold  [slack_text [get_property $port slack_min]]
    puts $stream "$name [get_property $port direction] $setup $hold"
    incr count
  }
  close $stream
  puts "PORT TIMING $::side $::corner: $count ports written to $path"
}

write_ports $output/$side.ports

# ------------------------------------------------------------------------------
# Slack at each port with the output loads
# ------------------------------------------------------------------------------

read_sdc $output/loads.sdc
if { $side eq "design" } {
  read_spef $::env(HANDOFF_SPEF)
}
write_ports $output/$side.loaded.ports
