# Top level power grid

source flow/platform.tcl
set result_dir $::env(RESULT_DIR)

read_db $result_dir/2_floorplan.odb
set block [ord::get_db_block]

# Connect every cell's and macro's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the grid, with the top's supply pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Run rails on M1 and M2 along every row
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Run M5 straps over the cells and the SRAMs
# The SRAMs cover M1 to M4 only, so these straps also cross their M4
# supply pins. The tiles cover M5 and cut the straps at their edges.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# Run M6 straps across the whole core
# Over the tiles they land on the tiles' M5 supply pins. A VDD and VSS
# pair every 4.32 um leaves about 80% of the M6 tracks over the tiles to the
# top's wires. The second strap of a pair stands 1.4 um above the first,
# as on M8, so that every other pair lies right under an M8 pair.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.112 -pitch 4.32 -offset 1.0

# Run minimum-width M7 straps on free tracks only
# Every M7 track whose number is divisible by three is reserved, so the
# straps are 0.032 um wide (a wider M7 wire needs 0.072 um of spacing,
# more than a free track leaves beside a reserved one). VDD sits on the
# first free track of a group of three and VSS on the second, a pair every
# 45 tracks (2.88 um), which leaves 93% of the free tracks to signals.
# pdngen puts a strap's centre at the core's left edge plus the
# offset.
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set first_free 0.080
set m7_offset [expr {$first_free - $core_left}]
while {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + 0.192}]
}
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 0.032 -pitch 2.88 -offset $m7_offset -starts_with POWER

# Run M8 straps over every other M6 pair, and M9 straps as the supply pins
# A thin M7 strap would drop several millivolts along its length, so the
# current goes from M8 to M6 straight down through the M7 straps where
# they cross, and M7 carries almost none of it along its length.
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 0.6 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 0.8 -spacing 0.6 -pitch 10.8 -offset 2.0

# Join the layers
# V6 and V8 cuts get wider pitches than pdngen's default arrays, which
# break the kit's cut spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 supply pins to the M5 straps
set halo 1.08
set sram_masters {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Join the tiles' M5 supply pins to the M6 straps
define_pdn_grid -name tile -voltage_domains CORE -macro -cells agu_tile \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# Check that every cell and macro reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Write the checkpoint
write_db $result_dir/3_pdn.odb
puts "pdn: wrote $result_dir/3_pdn.odb"
