# -----------------------------------------------------------------------------
# fac_top.shift.sdc : top level, scan shift mode
# -----------------------------------------------------------------------------

# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The PHY's three views carry the same data-sheet figures, so it counts as
# typical only and takes a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */dram_phy]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */dram_phy]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test mode on: the synchronised resets are held inactive.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free: its switch between shift and capture is timed at
# every SE and clock-gate test-enable pin of both clocks, against the shift
# clock, with the tester's share of the period below.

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
# Ports
# -----------------------------------------------------------------------------

# The tester takes 40% of the 10 ns shift period on each side of a scan pin,
# the share of the configuration ring. At their own scan pins the partitions
# take the shift budgets that make budgets derives from the routed top, so
# the top wire between the two is measured rather than set. Functional ports
# get the tester's share too, because the capture cycle at the shift clock
# takes them as data.
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}

set clk_inputs  [concat [get_ports {ring_in_valid ring_in_flit ring_out_credit scan_en}] $clk_scan_in]
set clk_outputs [concat [get_ports {ring_in_credit ring_out_valid ring_out_flit}] $clk_scan_out]
set cfg_inputs  [get_ports {cfg_in_* scan_in[23]}]
set cfg_outputs [get_ports {cfg_out_* scan_out[23]}]

set_input_delay  {*}$outside     -max 4000 $clk_inputs
set_input_delay  {*}$outside     -min 0    $clk_inputs
set_output_delay {*}$outside     -max 4000 $clk_outputs
set_output_delay {*}$outside     -min 0    $clk_outputs
set_input_delay  {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and cfg_rst_n are asynchronous and reach only reset synchronisers,
# the top's own and the partitions', so each is bounded to one functional
# clk period from pin to register or partition pin.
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

# Only the reset synchronisers are left out of the chains. The crossing
# synchronisers (fac_sync_bit) are scan flops on their own clock's chains,
# and in the capture cycle their first stages take data across the clocks.
# In test the tester drives clk and cfg_clk from one source in phase, so
# the two shift clocks are one synchronous pair: every path between them,
# scan_en's into the cfg_clk registers among them, keeps its setup and hold
# check at the shift period, and no exception stands between them.

# -----------------------------------------------------------------------------
# DFI address, DRAM partition to PHY
# -----------------------------------------------------------------------------

# The DRAM partition drives dfi_address[9] from a tie cell, because every
# command address has a zero top bit, so its view has no arc from that pin.
# The constant is stated here, since the PHY's input would otherwise be an
# unconstrained endpoint.
set_case_analysis 0 [get_pins {u_dram/dfi_address[9]}]
