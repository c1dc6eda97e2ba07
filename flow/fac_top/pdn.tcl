# ------------------------------------------------------------------------------
# pdn.tcl : top grid from M1 rails to the M9 bump straps
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Global connections
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
foreach {net_name type} {VDD POWER VSS GROUND VDDDLL POWER} {
  if { [$block findNet $net_name] == "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType $type
  }
}

add_global_connection -net VDD    -inst_pattern {.*}     -pin_pattern {^VDD$}    -power
add_global_connection -net VSS    -inst_pattern {.*}     -pin_pattern {^VSS$}    -ground
add_global_connection -net VDDDLL -inst_pattern {^u_phy$} -pin_pattern {^VDDDLL$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------

# Each rail has an M9 strap every 10 um, VDD centred on x = 5 + 10k and VSS on
# x = 10k, so every bump in bumps.csv stands on a strap of its own net. M8
# follows the same pattern in y. The straps are cut over the blocks on the
# layers that the blocks occupy: M1 to M6 over the partitions, M1 to M8 over
# the PHY.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 3.400 -pitch 10.0 -offset 5.000 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 3.400 -pitch 10.0 -offset 5.000 -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# The top's M7 straps cross the partitions' M6 block pins.
define_pdn_grid -name partitions -macro -cells {fac_bank fac_dram} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# PHY
# ------------------------------------------------------------------------------

# The M9 straps land on the PHY's own M8 VDD and VSS stripes. VDDDLL is
# built by pdn_dll.tcl after the grid.
define_pdn_grid -name phy -macro -cells dram_phy -voltage_domains CORE
add_pdn_connect -grid phy -layers {M8 M9} -cut_pitch 0.114
