# -----------------------------------------------------------------------------
# fac_top.func.sdc : top level, functional mode
# -----------------------------------------------------------------------------

# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk     -period 937.5 [get_ports clk]
create_clock -name cfg_clk -period 5000  [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

# The partitions have slow, typical and fast views of their own, and the
# SRAMs sit inside them.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The PHY's three views carry the same data-sheet figures, so it counts as
# typical only and takes a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */dram_phy]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */dram_phy]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test mode off: the synchronised resets reach the logic.
set_case_analysis 0 [get_ports test_mode]

# scan_en is static in functional operation. The flow leaves it free, so
# that the shift paths get hold repair in the same run, and sign-off, which
# sets SIGNOFF_MODE, holds it low. Its switch between shift and capture is
# timed in the shift mode, against the shift clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # shift enable held low
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en switches only at the 100 MHz shift clock, so the flow repairs no
  # setup on it at this period. Timed, it drew repair onto the enable tree
  # of every scan register (WNS -119.6 ps at placement).
  set_false_path -setup -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Clock arrival
# -----------------------------------------------------------------------------

# Port delays count from the ideal clocks until the flow sets
# clock_tree_built and sources this file again after the tree. From then on,
# and in sign-off, they count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# -----------------------------------------------------------------------------
# Ring ports, clk
# -----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_flit ring_out_credit}]
set ring_outputs [get_ports {ring_in_credit ring_out_valid ring_out_flit}]

set_input_delay  {*}$outside -max 420 $ring_inputs
set_input_delay  {*}$outside -min 0   $ring_inputs
set_output_delay {*}$outside -max 420 $ring_outputs
set_output_delay {*}$outside -min 0   $ring_outputs

# -----------------------------------------------------------------------------
# Configuration ring, cfg_clk
# -----------------------------------------------------------------------------

# 40% of the 5000 ps period on each side
set_input_delay  {*}$cfg_outside -max 2000 [get_ports cfg_in_*]
set_input_delay  {*}$cfg_outside -min 0    [get_ports cfg_in_*]
set_output_delay {*}$cfg_outside -max 2000 [get_ports cfg_out_*]
set_output_delay {*}$cfg_outside -min 0    [get_ports cfg_out_*]

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------

# Chains 0 to 22 run on clk and chain 23 on cfg_clk. Scan ports carry no data
# in this mode, and get 40% of their clock's period, the same share as in
# shift. Only the flow's hold repair reads the delays of scan_en.
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set cfg_scan_in  [get_ports {scan_in[23]}]
set cfg_scan_out [get_ports {scan_out[23]}]

set_input_delay  {*}$outside     -max 375  [concat [get_ports scan_en] $clk_scan_in]
set_input_delay  {*}$outside     -min 0    [concat [get_ports scan_en] $clk_scan_in]
set_output_delay {*}$outside     -max 375  $clk_scan_out
set_output_delay {*}$outside     -min 0    $clk_scan_out
set_input_delay  {*}$cfg_outside -max 2000 $cfg_scan_in
set_input_delay  {*}$cfg_outside -min 0    $cfg_scan_in
set_output_delay {*}$cfg_outside -max 2000 $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0    $cfg_scan_out

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and cfg_rst_n are asynchronous and reach only reset synchronisers,
# the top's own and the partitions', so each is bounded to one clk period
# from pin to register or partition pin.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]

# The partitions' rst_n pins are asynchronous inputs of hardened blocks, so
# the top wire to them gets the same bound of its own.
set_max_delay 937.5 -ignore_clock_latency -to [get_pins {u_bank*/rst_n u_dram/rst_n}]

# No removal check on either reset, because each synchroniser retimes the
# release.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# -----------------------------------------------------------------------------
# Configuration crossing, clk and cfg_clk
# -----------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends on a two-stage
# synchroniser or on transfer data held until a synchronised request or
# acknowledge selects it. Each path is bounded to one clk period, so that
# the data settles before its qualifier has passed the two stages.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# The same bound in the other direction, for the acknowledge, copy request,
# status request and status snapshot.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]

# No hold check between the clocks in sign-off, since they keep no phase
# in operation. In test the tester drives them in phase, and the shift
# mode times these paths as one synchronous pair. The flow keeps the hold
# checks, whose closest edges coincide as in shift, so that its hold repair
# covers the capture cycle.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # cfg_clk to clk
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

  # clk to cfg_clk
  set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
}

# -----------------------------------------------------------------------------
# DFI address, DRAM partition to PHY
# -----------------------------------------------------------------------------

# The DRAM partition drives dfi_address[9] from a tie cell, because every
# command address has a zero top bit, so its view has no arc from that pin.
# The constant is stated here, since the PHY's input would otherwise be an
# unconstrained endpoint.
set_case_analysis 0 [get_pins {u_dram/dfi_address[9]}]
