# ------------------------------------------------------------------------------
# compare_ports.tcl : model port slacks against the routed top
# ------------------------------------------------------------------------------

# Usage: tclsh compare_ports.tcl CORNER DESIGN_PORTS MODEL_PORTS TOLERANCE_PS
#                                [DESIGN_LOADED_PORTS MODEL_LOADED_PORTS]

lassign $argv corner design_file model_file tolerance design_loaded_file model_loaded_file

# rst_n and cfg_rst_n are bounded by set_max_delay from the pin, which the
# design times and the model's recovery arc does not, so they are listed and
# not judged.
set listed {rst_n cfg_rst_n}

proc stop { line } {
  puts "PORTS $::corner $line  FAIL"
  exit 1
}

proc read_ports { path } {
  if { ![file isfile $path] } {
    stop "no port table $path"
  }
  set stream [open $path]
  set table [dict create]
  set number 0
  foreach line [split [read $stream] "\n"] {
    incr number
    if { $line eq "" } {
      continue
    }
    if { [llength $line] != 4 || [lindex $line 1] ni {input output} } {
      stop "unparsed line $number of $path: $line"
    }
    foreach value [lrange $line 2 3] {
      if { $value ne "none" && ![string is double -strict $value] } {
        stop "unparsed slack on line $number of $path: $line"
      }
    }
    dict set table [lindex $line 0] [lrange $line 1 3]
  }
  close $stream
  if { [dict size $table] == 0 } {
    stop "empty port table $path"
  }
  return $table
}

# Differences by direction and check; returns the number of faults
proc compare { label design model judged } {
  set corner    $::corner
  set tolerance $::tolerance
  set faults 0

  set missing {}
  dict for {port row} $design {
    if { ![dict exists $model $port] } {
      lappend missing $port
    }
  }
  dict for {port row} $model {
    if { ![dict exists $design $port] } {
      lappend missing $port
    }
  }
  if { [llength $missing] > 0 } {
    puts "PORTS $corner$label ports in one table only: [llength $missing] [lrange $missing 0 9]  FAIL"
    incr faults
  }

  set worst  [dict create]
  set counts [dict create]
  set over   [dict create]
  set paths  {}
  dict for {port row} $design {
    if { ![dict exists $model $port] } {
      continue
    }
    lassign $row direction design_setup design_hold
    lassign [dict get $model $port] model_direction model_setup model_hold
    if { $direction ne $model_direction } {
      lappend paths "$port is $direction in the design and $model_direction in the model"
      continue
    }
    foreach check {setup hold} design_value [list $design_setup $design_hold] model_value [list $model_setup $model_hold] {
      if { [lsearch -exact $::listed $port] >= 0 } {
        if { $label eq "" } {
          puts "PORTS $corner $port $check: design $design_value, model $model_value ps (bounded by set_max_delay, not judged)"
        }
        continue
      }
      if { $design_value eq "none" || $model_value eq "none" } {
        if { $design_value ne $model_value } {
          lappend paths "$port $check timed in one side only (design $design_value, model $model_value)"
        }
        continue
      }
      set key "$direction $check"
      set difference [expr {$model_value - $design_value}]
      dict incr counts $key
      if { ![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0]) } {
        dict set worst $key [list $difference $port $design_value $model_value]
      }
      if { abs($difference) > $tolerance } {
        dict lappend over $key $port
      }
    }
  }
  foreach line [lrange $paths 0 9] {
    puts "PORTS $corner$label $line"
  }
  if { [llength $paths] > 0 } {
    puts "PORTS $corner$label ports timed differently: [llength $paths]  FAIL"
    incr faults
  }

  foreach key {{input setup} {input hold} {output setup} {output hold}} {
    if { ![dict exists $worst $key] } {
      puts "PORTS $corner$label $key: no port timed  FAIL"
      incr faults
      continue
    }
    lassign [dict get $worst $key] difference port design_value model_value
    set beyond [expr {[dict exists $over $key] ? [llength [dict get $over $key]] : 0}]
    set verdict [expr {!$judged ? "" : $beyond == 0 ? "  PASS" : "  FAIL"}]
    puts [format "PORTS %s%s %-12s %4d ports, worst model - design %+7.2f ps at %s (design %s, model %s), %d beyond %s ps%s" \
      $corner $label $key [dict get $counts $key] $difference $port $design_value $model_value $beyond $tolerance $verdict]
    if { $judged && $beyond > 0 } {
      incr faults
    }
  }
  return $faults
}

set failed [expr {[compare "" [read_ports $design_file] [read_ports $model_file] 1] > 0}]

# With the SDC's output loads the model's delay grows by its driving cell's
# table alone, so the resistance of a long wire between that cell and the
# pin goes unseen. Those figures are listed and not judged.
if { $design_loaded_file ne "" } {
  set design_loaded [read_ports $design_loaded_file]
  set model_loaded  [read_ports $model_loaded_file]
  if { [compare " loaded" $design_loaded $model_loaded 0] > 0 } {
    set failed 1
  }
}

exit $failed
