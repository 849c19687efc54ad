# Array tile power grid

source flow/platform.tcl
set result_dir $::env(RESULT_DIR)

read_db $result_dir/2_floorplan.odb

# Connect every cell's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the grid on M1 to M5, with the block pins on M5
# The top reaches the tile from its M6 straps, so the tile's own grid ends
# on M5 and every M5 strap is a pin.
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# Run rails on M1 and M2 along every row
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Run straps on M5 across the rows
# A VDD and VSS pair every 5.4 um keeps the rails' own drop near 0.1 mV and
# takes about 5% of the M5 tracks.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# Join the layers
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

pdngen

# Check that every cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Write the checkpoint
write_db $result_dir/3_pdn.odb
puts "pdn: wrote $result_dir/3_pdn.odb"
