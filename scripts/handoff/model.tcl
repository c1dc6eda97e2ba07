# ------------------------------------------------------------------------------
# model.tcl : fac_top Liberty model for one corner
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, write_timing_model gives the
# fast model the slow clock-to-output.

set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUT)
set early  [expr {[info exists ::env(HANDOFF_EARLY)] && $::env(HANDOFF_EARLY)}]
set name   fac_top_$corner[expr {$early ? "_early" : ""}]

read_db $::env(HANDOFF_ODB)

# ------------------------------------------------------------------------------
# Cell libraries
# ------------------------------------------------------------------------------

# write_timing_model writes each clock-to-output arc from the latest arrival
# only. The ASAP7 cells give every input a capacitance range, and OpenSTA
# times early paths at its low end, so the routed top's early arrivals at the
# outputs are up to 24 ps ahead of the late ones at SS. The early model is
# written from copies whose ranges are closed to their low end, so that its
# latest arrival is the design's earliest.
set libraries {}
foreach liberty $::env(HANDOFF_LIBERTY) {
  if { !$early } {
    lappend libraries $liberty
    continue
  }
  set stream [open [expr {[string match *.gz $liberty] ? "|gzip -dc $liberty" : $liberty}]]
  set text   [read $stream]
  close $stream
  set count [regsub -all {(rise|fall)(_capacitance_range\s*\(\s*)([-+.0-9eE]+)(\s*,\s*)[-+.0-9eE]+} \
               $text {\1\2\3\4\3} text]
  if { $count == 0 } {
    lappend libraries $liberty
    continue
  }
  file mkdir $output/early_$corner
  set copy $output/early_$corner/[file tail [string map {.gz ""} $liberty]].gz
  set stream [open "|gzip -c > $copy" w]
  puts -nonewline $stream $text
  close $stream
  lappend libraries $copy
}
if { $early && [llength [glob -nocomplain $output/early_$corner/*.gz]] == 0 } {
  utl::error FLW 1024 "$corner early model: no capacitance range in any cell library"
}

suppress_msg 1212
foreach liberty $libraries {
  read_liberty $liberty
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# The port driver is left out, since write_timing_model would count the
# clock port's driver into every arc of the model. HANDOFF_DRIVER=keep
# writes such a model for the read-back check to reject.
set stream [open $::env(HANDOFF_SDC)]
set lines  [split [read $stream] "\n"]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if { [llength $kept] == [llength $lines] } {
  utl::error FLW 1020 "no set_driving_cell in $::env(HANDOFF_SDC) to leave out"
}
if { [info exists ::env(HANDOFF_DRIVER)] && $::env(HANDOFF_DRIVER) eq "keep" } {
  set kept $lines
}
set stripped $output/fac_top.model.sdc
set stream [open $stripped w]
puts $stream [join $kept "\n"]
close $stream

set ::clock_tree_built 1
read_sdc $stripped
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Liberty model
# ------------------------------------------------------------------------------

set model $output/$name.lib
write_timing_model -library_name $name $model

# rst_n and cfg_rst_n reach only reset synchronisers, the top's and the
# partitions', so their arcs are recovery checks that write_timing_model
# writes as setup. A setup check from an unclocked input counts as
# unconstrained in the chip's timing, so the arcs are written back as
# recovery.
set stream [open $model]
set text   [read $stream]
close $stream
foreach port {rst_n cfg_rst_n} {
  set pattern "(pin\\(\"$port\"\\) \\{\[^\\}\]*?timing_type : )setup_rising;"
  set count [regsub -all $pattern $text {\1recovery_rising;} text]
  utl::info FLW 1021 "$name: $count setup arcs of $port written as recovery"
}

# Setup, hold and recovery arcs of the early model come from the late one.
# A hold check takes the capture clock late, so the copies' closed ranges
# would bring it up to 19 ps early at SS and leave the check short.
if { $early } {
  set late_model $output/fac_top_$corner.lib
  if { ![file readable $late_model] } {
    utl::error FLW 1025 "$name: no late model $late_model to take the checks from"
  }
  set stream [open $late_model]
  set late_lines [split [read $stream] "\n"]
  close $stream
  set early_lines [split $text "\n"]
  foreach side {late early} {
    set ${side}_checks [dict create]
    set pin     ""
    set related ""
    set type    ""
    set table   ""
    set index   0
    foreach line [set ${side}_lines] {
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      regexp {^\s*related_pin : "([^"]+)";} $line -> related
      regexp {^\s*timing_type : (\S+);} $line -> type
      regexp {^\s*(rise|fall)_constraint\(} $line -> table
      if { [regexp {^\s*values\(} $line] && [regexp {^(setup|hold|recovery|removal)_} $type] } {
        dict set ${side}_checks [list $pin $related $type $table] $index
      }
      incr index
    }
  }
  if { [dict size $early_checks] == 0
       || [lsort [dict keys $late_checks]] ne [lsort [dict keys $early_checks]] } {
    utl::error FLW 1026 "$name: its checks differ in kind from those of $late_model"
  }
  dict for {key index} $early_checks {
    lset early_lines $index [lindex $late_lines [dict get $late_checks $key]]
  }
  set text [join $early_lines "\n"]
  utl::info FLW 1027 "$name: [dict size $early_checks] check values taken from the late model"
}
set stream [open $model w]
puts -nonewline $stream $text
close $stream

set mean [mean_clock_arrival clk]
utl::info FLW 1022 [format "%s, mean register clock arrival %.1f ps" $name $mean]
set stream [open $output/$name.clock w]
puts $stream [format %.1f $mean]
close $stream

# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------

if { $corner eq "slow" && !$early } {
  write_abstract_lef -bloat_occupied_layers $output/fac_top.lef
}
