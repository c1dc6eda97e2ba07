# ------------------------------------------------------------------------------
# placeholder.tcl : planned partition views before placement
# ------------------------------------------------------------------------------

# Run by Yosys (yosys -c). Until a partition has been placed, the top is
# built on a LEF with the planned outline, pin windows and M6 supply straps,
# and a Liberty view that holds the partition budgets: 200 ps from clk to
# every output and 200 ps of setup at every registered input. Port names and
# widths come from the partition's own RTL.

yosys -import

set project_dir  $::env(PROJECT_DIR)
set output_dir   $::env(ABSTRACT_DIR)
set platform_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partitions   $::env(PLACEHOLDERS)

set m4_offset 0.012
set m4_pitch  0.048
set m5_offset 0.012
set m5_pitch  0.048
set pin_depth 0.240
set pin_width 0.024

# Budgets in ps. Static and asynchronous inputs get no check, since the top
# constraints bound them by set_max_delay.
set clock_to_output 200
set input_setup     200
set unchecked       {clk rst_n test_mode dram_cfg cfg_ready}

# Planned outlines in um, from the floorplan section of the plan
set outline(fac_bank) {124.000 97.992}
set outline(fac_dram) {120.000 91.008}

# ------------------------------------------------------------------------------
# Port lists
# ------------------------------------------------------------------------------

foreach lib {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
  read_liberty -lib $platform_lib/$lib.lib
}
read_liberty -lib $platform_lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

set sources [list $project_dir/rtl/common/fac_pkg.sv]
foreach file [lsort [glob $project_dir/rtl/common/fac_*.sv]] {
  if { [file tail $file] != "fac_pkg.sv" } {
    lappend sources $file
  }
}
set slang_args {}
foreach partition $partitions {
  set short [string map {fac_ {}} $partition]
  lappend sources {*}[lsort [glob $project_dir/rtl/$short/*.sv]]
  lappend slang_args --top $partition --blackboxed-module $partition
}
read_slang -D SYNTHESIS {*}$slang_args {*}$sources

# Each entry is {name direction msb lsb}
proc port_list { module } {
  set listing [file join $::output_dir $module.ports]
  tee -q -o $listing portlist $module
  set ports {}
  set stream [open $listing]
  foreach line [split [read $stream] "\n"] {
    # portlist gives a scalar as [0:0]
    if { [regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)} $line -> direction msb lsb name] } {
      if { $msb == 0 && $lsb == 0 } {
        set msb -1
        set lsb -1
      }
      lappend ports [list $name $direction $msb $lsb]
    } elseif { [regexp {^\s*(input|output|inout)\s+(\S+)} $line -> direction name] } {
      lappend ports [list $name $direction -1 -1]
    }
  }
  close $stream
  file delete $listing
  return $ports
}

proc bit_names { ports patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port $ports {
      lassign $port name direction msb lsb
      if { ![string match $pattern $name] } {
        continue
      }
      if { $msb < 0 } {
        lappend names $name
      } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
          lappend names "$name\[$bit\]"
        }
      }
    }
  }
  return $names
}

# ------------------------------------------------------------------------------
# Pin windows
# ------------------------------------------------------------------------------

# Pins take every other track of the window. Edge is west, east or south.
proc place_window { names edge low high } {
  lassign $::outline($::module) width height
  if { $edge == "south" } {
    set offset $::m5_offset
    set pitch  $::m5_pitch
  } else {
    set offset $::m4_offset
    set pitch  $::m4_pitch
  }
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  set last  [expr {int(floor(($high - $offset) / $pitch))}]
  if { [llength $names] * 2 > $last - $first + 1 } {
    error "$::module: [llength $names] pins do not fit $low to $high um on the $edge edge"
  }
  set half [expr {$::pin_width / 2.0}]
  set track $first
  foreach name $names {
    set center [expr {$offset + $track * $pitch}]
    switch $edge {
      east  { set rect [list [expr {$width - $::pin_depth}] [expr {$center - $half}] $width [expr {$center + $half}]] }
      west  { set rect [list 0.0 [expr {$center - $half}] $::pin_depth [expr {$center + $half}]] }
      south { set rect [list [expr {$center - $half}] 0.0 [expr {$center + $half}] $::pin_depth] }
    }
    set ::pin_shape($name) [list [expr {$edge == "south" ? "M5" : "M4"}] $rect]
    incr track 2
  }
}

# ------------------------------------------------------------------------------
# LEF and Liberty writers
# ------------------------------------------------------------------------------

proc format_rect { rect } {
  return [join [lmap value $rect {format %.3f $value}] " "]
}

proc write_lef { ports } {
  lassign $::outline($::module) width height
  set stream [open [file join $::output_dir $::module.lef] w]
  puts $stream "# $::module placeholder: planned outline and pin windows"
  puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $stream "MACRO $::module\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
  puts $stream "  SIZE [format %.3f $width] BY [format %.3f $height] ;"
  foreach port $ports {
    lassign $port name direction
    foreach bit [bit_names [list $port] [list $name]] {
      lassign $::pin_shape($bit) layer rect
      puts $stream "  PIN $bit\n    DIRECTION [string toupper $direction] ;\n    USE SIGNAL ;"
      puts $stream "    PORT\n      LAYER $layer ;\n        RECT [format_rect $rect] ;\n    END\n  END $bit"
    }
  }

  # M6 straps of the partition grid: 0.288 um wide, VDD then VSS every 5.4 um
  set strap_count [expr {int(floor(($height - 1.2) / 5.4)) + 1}]
  foreach {net use first} {VDD POWER 0.513 VSS GROUND 0.897} {
    puts $stream "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    for {set strap 0} {$strap < $strap_count} {incr strap} {
      set bottom [expr {$first + $strap * 5.4}]
      puts $stream "        RECT 0.000 [format %.3f $bottom] [format %.3f $width] [format %.3f [expr {$bottom + 0.288}]] ;"
    }
    puts $stream "    END\n  END $net"
  }

  # Obstructions leave the pin edges and the supply straps open.
  puts $stream "  OBS"
  foreach layer {M1 M2 M3} {
    puts $stream "    LAYER $layer ;\n      RECT 0.000 0.000 [format %.3f $width] [format %.3f $height] ;"
  }
  puts $stream "    LAYER M4 ;\n      RECT 1.000 0.000 [format %.3f [expr {$width - 1.0}]] [format %.3f $height] ;"
  puts $stream "    LAYER M5 ;\n      RECT 0.000 1.000 [format %.3f $width] [format %.3f $height] ;"
  puts $stream "    LAYER M6 ;"
  for {set strap 0} {$strap < $strap_count} {incr strap} {
    set bottom [expr {1.235 + $strap * 5.4}]
    set top    [expr {min($bottom + 5.228, $height)}]
    puts $stream "      RECT 0.000 [format %.3f $bottom] [format %.3f $width] [format %.3f $top] ;"
  }
  puts $stream "  END\nEND $::module\n\nEND LIBRARY"
  close $stream
}

proc timing_group { type rise fall value } {
  set group "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : $type ;\n"
  append group "        $rise (scalar) { values (\"$value\") ; }\n        $fall (scalar) { values (\"$value\") ; }\n"
  if { $type == "rising_edge" } {
    append group "        rise_transition (scalar) { values (\"20\") ; }\n        fall_transition (scalar) { values (\"20\") ; }\n"
  }
  append group "      }"
  return $group
}

proc write_liberty { ports } {
  lassign $::outline($::module) width height
  set stream [open [file join $::output_dir $::module.lib] w]
  puts $stream "library ($::module) {"
  puts $stream "  delay_model : table_lookup ;\n  time_unit : \"1ps\" ;\n  voltage_unit : \"1V\" ;"
  puts $stream "  current_unit : \"1mA\" ;\n  pulling_resistance_unit : \"1kohm\" ;"
  puts $stream "  leakage_power_unit : \"1nW\" ;\n  capacitive_load_unit (1, ff) ;"
  puts $stream "  nom_process : 1 ;\n  nom_temperature : 100 ;\n  nom_voltage : 0.63 ;"
  set widths {}
  foreach port $ports {
    lassign $port name direction msb lsb
    if { $msb >= 0 && [lsearch $widths [expr {$msb - $lsb + 1}]] < 0 } {
      lappend widths [expr {$msb - $lsb + 1}]
    }
  }
  foreach bits $widths {
    puts $stream "  type (bus$bits) {\n    base_type : array ;\n    data_type : bit ;\n    bit_width : $bits ;"
    puts $stream "    bit_from : [expr {$bits - 1}] ;\n    bit_to : 0 ;\n    downto : true ;\n  }"
  }
  puts $stream "  cell ($::module) {\n    area : [format %.1f [expr {$width * $height}]] ;"
  foreach port $ports {
    lassign $port name direction msb lsb
    if { $msb < 0 } {
      puts $stream "    pin ($name) \{\n      direction : $direction ;"
    } else {
      puts $stream "    bus ($name) \{\n      bus_type : bus[expr {$msb - $lsb + 1}] ;\n      direction : $direction ;"
    }
    if { $name == "clk" } {
      puts $stream "      clock : true ;"
    }
    if { $direction == "input" } {
      puts $stream "      capacitance : 1.0 ;"
    }
    if { $direction == "output" } {
      puts $stream [timing_group rising_edge cell_rise cell_fall $::clock_to_output]
    } elseif { [lsearch $::unchecked $name] < 0 } {
      puts $stream [timing_group setup_rising rise_constraint fall_constraint $::input_setup]
      puts $stream [timing_group hold_rising rise_constraint fall_constraint 0]
    }
    puts $stream "    \}"
  }
  puts $stream "  }\n}"
  close $stream
}

# ------------------------------------------------------------------------------
# Bank, all pins on M4 on the east edge
# ------------------------------------------------------------------------------

if { [lsearch $partitions fac_bank] >= 0 } {
  set module fac_bank
  set ports [port_list fac_bank]
  place_window [bit_names $ports {eject_valid eject_data eject_credit resp_valid resp_data resp_credit}] east 0.0 32.0
  place_window [bit_names $ports {miss_valid miss_data miss_credit fill_valid fill_data}] east 34.0 66.0
  place_window [bit_names $ports {clk rst_n test_mode scan_en scan_in scan_out}] east 70.0 82.0
  write_lef $ports
  write_liberty $ports
}

# ------------------------------------------------------------------------------
# DRAM partition, bank ports on three edges and DFI above the PHY
# ------------------------------------------------------------------------------

# The DFI window lies over the PHY's DFI pins (top x 164.9 to 200.9 um) with
# the partition at x 131.952 um.
if { [lsearch $partitions fac_dram] >= 0 } {
  set module fac_dram
  set ports [port_list fac_dram]
  place_window [bit_names $ports {bank0_*}] west 2.0 60.0
  place_window [bit_names $ports {bank1_*}] east 2.0 60.0
  place_window [bit_names $ports {bank2_*}] south 0.5 33.0
  place_window [bit_names $ports {dfi_*}] south 34.0 68.0
  place_window [bit_names $ports {bank3_*}] south 69.0 98.5
  place_window [bit_names $ports {clk rst_n test_mode scan_en scan_in scan_out dram_cfg cfg_ready dram_ready miss_event}] south 99.0 126.5
  write_lef $ports
  write_liberty $ports
}
