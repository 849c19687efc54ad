# Array tile floorplan

source flow/platform.tcl
set design $::env(DESIGN)
set result_dir $::env(RESULT_DIR)

# Read the netlist
read_kit_lefs
read_kit_liberty {slow}
read_verilog $result_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

# Measure the synthesized cells and the flops that scan will widen
set cell_area 0.0
set scan_growth 0.0
set flops 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set twin [$db findMaster [dict get $scan_twin $name]]
    set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flops
  }
}
puts [format "floorplan: %d cells, %.1f um2, %d flops" [llength [$block getInsts]] $cell_area $flops]
puts [format "floorplan: scan swap adds %.1f um2 (%.1f%%)" $scan_growth [expr {100.0 * $scan_growth / $cell_area}]]

# Size the core for the utilization target
# The swap of each flop for its scan twin is counted exactly above (SDFHx1
# is 1.35 um wide against 1.08 for DFFHQNx1). Repair of slew and fanout, the
# clock tree and timing and hold repair then add 8 to 24% from the scan
# netlist to routing on this kit, at the low end when timing closes; 12% is
# allowed here. Taps and endcaps take about 0.5% of the core (two endcaps and
# two taps of 0.029 um2 in each 90 um row). Every placed cell, taps included,
# counts towards the 58%.
set utilization 0.58
set repair_growth 0.12
set tap_share 0.005
set grown_area [expr {($cell_area + $scan_growth) * (1.0 + $repair_growth)}]
set core_area [expr {$grown_area / ($utilization - $tap_share)}]

# Keep the planned shape, 90 um wide by 83 um tall
set aspect [expr {83.0 / 90.0}]
set core_width [expr {sqrt($core_area / $aspect)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]

# Leave two rows' height between core and die on every side
set margin [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
  $die_width $die_height $core_width $core_height $rows]
puts [format "floorplan: planned utilization %.1f%% at synthesis, %.1f%% after scan" \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}] \
  [expr {100.0 * ($cell_area + $scan_growth) / ($core_width * $core_height)}]]

# Create the rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tracks_script

# Place the pins on the inner edge
# In the tile's own frame the inner edge is west, so the right column of
# tiles stands in R0 and the left column is mirrored about the y axis: both
# face the center.
# North to south the pins follow the data: the column inputs and reset above
# the clock at mid-height, then the scale inputs, the scores and the scan
# ports below it. Pins sit on M4 tracks, eight tracks apart, with a gap of
# eight more between groups.
set track_offset 0.012
set track_pitch 0.048
set pin_step [expr {8 * $track_pitch}]
set pin_length 0.192
set pin_size [list $pin_length 0.024]
set pin_x [expr {$pin_length / 2.0}]
set clock_track [expr {int(round(($die_height / 2.0 - $track_offset) / $track_pitch))}]
set clock_y [expr {$track_offset + $clock_track * $track_pitch}]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary -decreasing $group]
  }
  return $names
}

set north_groups [list \
  [ports_matching {col_valid col_first col_dump col_qbank col_query* col_key*}] \
  [ports_matching {rst_n}]]
set south_groups [list \
  [ports_matching {qs_we qs_bank qs_row* qs_data* ks_data*}] \
  [ports_matching {score_valid score_data* score_sat}] \
  [ports_matching {scan_en scan_in* scan_out*}]]

place_pin -pin_name clk -layer M4 -location [list $pin_x $clock_y] -pin_size $pin_size -force_to_die_boundary
set placed 1

set y [expr {$clock_y + $pin_step}]
foreach group [lreverse $north_groups] {
  foreach name [lreverse $group] {
    place_pin -pin_name $name -layer M4 -location [list $pin_x $y] -pin_size $pin_size -force_to_die_boundary
    set y [expr {$y + $pin_step}]
    incr placed
  }
  set y [expr {$y + $pin_step}]
}
set north_end [expr {$y - 2 * $pin_step}]

set y [expr {$clock_y - $pin_step}]
foreach group $south_groups {
  foreach name $group {
    place_pin -pin_name $name -layer M4 -location [list $pin_x $y] -pin_size $pin_size -force_to_die_boundary
    set y [expr {$y - $pin_step}]
    incr placed
  }
  set y [expr {$y - $pin_step}]
}
set south_end [expr {$y + 2 * $pin_step}]

if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: placed $placed of [llength [$block getBTerms]] pins; a port matches no group"
}
if {$north_end > $die_height - $margin || $south_end < $margin} {
  error [format "floorplan: pins run from y = %.2f to %.2f, beyond the core" $south_end $north_end]
}
puts [format "floorplan: %d pins on the west edge from y = %.2f to %.2f um, clk at %.2f um" \
  $placed $south_end $north_end $clock_y]

# Insert taps and endcaps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Write the checkpoint
write_db $result_dir/2_1_floorplan.odb
puts "floorplan: wrote $result_dir/2_1_floorplan.odb"
