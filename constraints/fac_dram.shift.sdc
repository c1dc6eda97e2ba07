# -----------------------------------------------------------------------------
# fac_dram.shift.sdc : DRAM partition, scan shift mode
# -----------------------------------------------------------------------------

# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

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

# Test mode on: the synchronised reset is held inactive.
set_case_analysis 1 [get_ports test_mode]

# Shift on: every scan register loads from its chain.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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
# Ports
# -----------------------------------------------------------------------------

# Every port is given half of the 10 ns shift period. The chip's scan pins
# take 4000 ps, which leaves the top 1000 ps for its wire to a partition pin.
set inputs  [get_ports {scan_in* bank*_miss_valid bank*_miss_data dfi_init_complete dfi_rddata_valid dfi_rddata}]
set outputs [get_ports {scan_out* bank*_miss_credit bank*_fill_valid bank*_fill_data dram_ready miss_event
                        dfi_init_start dfi_cs dfi_cmd dfi_bank dfi_address dfi_wrdata_en dfi_wrdata dfi_rddata_en}]

set_input_delay  {*}$outside -max 5000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0    $outputs

# -----------------------------------------------------------------------------
# Reset and static configuration
# -----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the reset synchroniser, so it is
# bounded to one functional period from pin to register.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]

# No removal check on rst_n, because the synchroniser retimes its release.
set_false_path -hold -from [get_ports rst_n]

# dram_cfg and cfg_ready are static, as in functional mode, and keep the same
# bound of one functional period from pin to register.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {dram_cfg cfg_ready}]

# No hold check on the static configuration, since a new setting that lands a
# cycle early is as valid as one that lands on time.
set_false_path -hold -from [get_ports {dram_cfg cfg_ready}]
