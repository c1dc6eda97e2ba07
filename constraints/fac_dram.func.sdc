# -----------------------------------------------------------------------------
# fac_dram.func.sdc : DRAM partition, functional mode
# -----------------------------------------------------------------------------

# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 937.5 [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test mode off: the synchronised reset reaches the logic.
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so that the shift paths get hold repair in
# the same run. Sign-off, which sets SIGNOFF_MODE, holds it low.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # shift enable held low
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# Drivers are left out while the flow writes this block's timing views
# (timing_views set), because the top's own cells drive its pins and a
# driver on clk would be counted into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Clock arrival
# -----------------------------------------------------------------------------

# Port delays count from the ideal clock until the flow sets clock_tree_built
# and sources this file again after the tree. From then on, and in sign-off,
# they count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Bank ports and status
# -----------------------------------------------------------------------------

# Each port keeps 200 ps of the period inside the partition, clock pin to
# output pin or input pin to register, with the 28 ps of uncertainty
# included. Every delay is therefore 937.5 - 200 = 737.5 ps.
set inputs  [get_ports {bank*_miss_valid bank*_miss_data}]
set outputs [get_ports {bank*_miss_credit bank*_fill_valid bank*_fill_data dram_ready miss_event}]

set_input_delay  {*}$outside -max 737.5 $inputs
set_input_delay  {*}$outside -min 0     $inputs
set_output_delay {*}$outside -max 737.5 $outputs
set_output_delay {*}$outside -min 0     $outputs

# -----------------------------------------------------------------------------
# DFI
# -----------------------------------------------------------------------------

# The PHY's clock pin is reached 110 ps before the registers' clock and needs
# 150 ps of setup, which leaves 937.5 - 110 - 150 - 28 = 649.5 ps from a
# register's clock to the PHY pin. The partition keeps 200 ps (172 ps after
# uncertainty), so the top wire has 649.5 - 172 = 477.5 ps and the output
# delay is 477.5 + 110 + 150 = 737.5 ps.
set dfi_outputs [get_ports {dfi_init_start dfi_cs dfi_cmd dfi_bank dfi_address dfi_wrdata_en dfi_wrdata dfi_rddata_en}]

set_output_delay {*}$outside -max 737.5 $dfi_outputs
set_output_delay {*}$outside -min 0     $dfi_outputs

# DFI inputs change 190 ps after the registers' clock, 300 ps after a PHY
# clock pin that is reached 110 ps early. The input delay of 737.5 ps is
# those 190 ps and 547.5 ps of top wire.
set dfi_inputs [get_ports {dfi_init_complete dfi_rddata_valid dfi_rddata}]

set_input_delay {*}$outside -max 737.5 $dfi_inputs
set_input_delay {*}$outside -min 0     $dfi_inputs

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------

# Scan ports carry no data in this mode. They get half the period, the same
# share as in shift, so that a chain's end registers need not sit at the pins.
set_input_delay  {*}$outside -max 468.75 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0      [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 468.75 [get_ports scan_out*]
set_output_delay {*}$outside -min 0      [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Reset and static configuration
# -----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the reset synchroniser, so it is
# bounded to one period from pin to register.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]

# No removal check on rst_n, because the synchroniser retimes its release.
set_false_path -hold -from [get_ports rst_n]

# dram_cfg and cfg_ready are static. They change only when the top applies a
# configuration copy, and the partition does not register them at its edge.
# They are bounded to one period from pin to register like asynchronous
# inputs.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {dram_cfg cfg_ready}]

# No hold check on the static configuration, since a new setting that lands a
# cycle early is as valid as one that lands on time.
set_false_path -hold -from [get_ports {dram_cfg cfg_ready}]
