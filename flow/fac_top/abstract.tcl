# ------------------------------------------------------------------------------
# abstract.tcl : partition LEF and slow Liberty from its placed database
# ------------------------------------------------------------------------------

# One corner in this session, because with several loaded every view takes
# the slow clock-to-output and hides hold at the top.

set design $::env(ABSTRACT_DESIGN)
set output $::env(ABSTRACT_DIR)

read_db $::env(ABSTRACT_ODB)

# ------------------------------------------------------------------------------
# Slow libraries
# ------------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  if { [string first $output $lib] < 0 && ![string match *dram_phy* $lib] } {
    read_liberty $lib
  }
}
foreach sram {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port driver is left out, since write_timing_model would count its
# delay into every arc of the view.
set source [open $::env(ABSTRACT_SDC)]
set text   [read $source]
close $source
set stripped [file join $output $design.view.sdc]
set sink [open $stripped w]
foreach line [split $text "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $sink $line
  }
}
close $sink
read_sdc $stripped

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $design $output/$design.lib

# ------------------------------------------------------------------------------
# Reset arc
# ------------------------------------------------------------------------------

# rst_n reaches only the partition's reset synchroniser, so its arc in the
# view is that flop's recovery check, which write_timing_model writes as
# setup. The timer counts a setup check fed from an unclocked input as an
# unconstrained endpoint, whatever set_max_delay bounds it, so the arc is
# written back as recovery.
set stream [open $output/$design.lib]
set text   [read $stream]
close $stream
set pattern {(pin\("rst_n"\) \{[^\}]*?timing_type : )setup_rising;}
if { ![regsub $pattern $text {\1recovery_rising;} text] } {
  utl::error FLW 991 "$design: no setup arc on rst_n in the view"
}
set stream [open $output/$design.lib w]
puts -nonewline $stream $text
close $stream
write_abstract_lef -bloat_occupied_layers $output/$design.lef
file delete $stripped
utl::info FLW 990 "$design: views written from [file tail $::env(ABSTRACT_ODB)]"
