# Top level floorplan

source flow/platform.tcl
set design $::env(DESIGN)
set result_dir $::env(RESULT_DIR)

# Read the netlist with the tile and SRAM views
read_kit_lefs
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_kit_liberty {slow}
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
read_verilog $result_dir/1_synth.v
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Round up or down to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Find the macros by their masters
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc instance_named {instances pattern} {
  foreach inst $instances {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro matches $pattern"
}

set tiles [instances_of agu_tile]
set query_srams [instances_of fakeram7_64x256]
set score_srams [instances_of fakeram7_128x64]
set key_memories [instances_of fakeregfile_128x64]
foreach {group count} [list tiles 8 query_srams 4 score_srams 4 key_memories 2] {
  if {[llength [set $group]] != $count} {
    error "floorplan: expected $count $group, found [llength [set $group]]"
  }
}

# Measure the top's own cells and the flops that scan will widen
set cell_area 0.0
set scan_growth 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set twin [$db findMaster [dict get $scan_twin $name]]
    set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flops
  }
}
puts [format "floorplan: %d cells, %.1f um2, %d flops, scan swap adds %.1f um2" \
  $cells $cell_area $flops $scan_growth]

# Check that the tile abstract covers M1 to M5
# The top may route over a tile only on M6 and M7. The abstract must cover
# every lower layer whole, or the router would use the gaps.
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
foreach layer_name {M1 M2 M3 M4 M5} {
  set covered 0.0
  foreach box [$tile_master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer_name} {
      set covered [expr {$covered + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
  }
  if {$covered < 0.95 * $tile_width * $tile_height} {
    error "floorplan: the tile abstract leaves [format %.0f%% [expr {100.0 - 100.0 * $covered / ($tile_width * $tile_height)}]] of $layer_name open"
  }
}

# Find the tile's pin side
# The tile's ports face the center column. In its own frame they are on
# the west edge, so the left column is mirrored (MY) and the right column
# is not. A tile with its pins on the east edge is mirrored the other way,
# so that its pins still face the center.
set pin_x 0.0
set pin_count 0
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  set pin_x [expr {$pin_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  incr pin_count
}
if {$pin_x / $pin_count < $tile_width / 2.0} {
  set left_orient MY
  set right_orient R0
} else {
  set left_orient R0
  set right_orient MY
  puts "floorplan: warning: the tile's pins are on its east edge, so the right column is mirrored"
}

# Size the columns
# Four tiles stand in each column with 8 um channels. The tile origins keep
# to the M4 track pitch in y, so the tile pins land on the top's tracks.
set m4_pitch 0.048
set channel 8.0
set tile_pitch [snap_up [expr {$tile_height + $channel}] $m4_pitch]
set column_height [expr {3 * $tile_pitch + $tile_height}]

# Size the center column
# Each query SRAM stands with its pins towards the tile column that it
# serves, behind a 13 um band for its read and write pipelines and the
# hold buffers on its inputs. The left and right SRAMs stand back to back.
set halo 1.08
set band 13.0
set query_master [[lindex $query_srams 0] getMaster]
set query_width [microns [$query_master getWidth]]
set query_height [microns [$query_master getHeight]]
set spine [expr {2 * $halo}]
set center_width [snap_up [expr {2 * ($band + $query_width) + $spine}] $m4_pitch]

# Size the die
# North and south bands hold the stream ports' boundary registers and
# buffers across the whole width. The core keeps two rows from the die edge.
set margin [expr {2 * $row_height}]
set port_band 15.0
set die_width [expr {2 * $margin + 2 * $tile_width + $center_width}]
set die_width [snap_up $die_width 0.192]
set die_height [snap_up [expr {2 * $port_band + $column_height}] $row_height]
set core_height [snap_down [expr {$die_height - 2 * $margin}] $row_height]
set core_width [snap_down [expr {$die_width - 2 * $margin}] $site_width]
puts [format "floorplan: die %.3f x %.3f um (height %.2f times width), tile %.3f x %.3f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $tile_width $tile_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Create the routing tracks
# Every third M7 track, counted from the die's left edge, is reserved for
# the chip's network-on-chip. M7 gets only the two free tracks of every
# three, so the router, which builds its graph from the tracks, never runs
# a wire along a reserved one. Routing blockages on the reserved lines were
# not used: they would stand 0.032 um beside every wire on a neighbouring
# track, inside the 0.04 um window of M7's line-end spacing rule.
source $tracks_script
set m7 [$tech findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set m7_grid [odb::dbTrackGrid_create $block $m7]
set m7_pitch 0.064
set m7_offset 0.016
set reserved_step [expr {3 * $m7_pitch}]
foreach free {1 2} {
  set first [expr {$m7_offset + $free * $m7_pitch}]
  set count [expr {int(floor(($die_width - $first) / $reserved_step)) + 1}]
  $m7_grid addGridPatternX [dbu $first] $count [dbu $reserved_step]
}
$m7_grid addGridPatternY [dbu $m7_offset] [expr {int(floor(($die_height - $m7_offset) / $m7_pitch)) + 1}] [dbu $m7_pitch]

# Place the tiles
# Tile t is in row t mod 4, counted from the north, and in the left column
# for t below 4. Each origin keeps the tile's own M7 numbering in step with
# the die's: an unmirrored tile starts on a multiple of three tracks, and
# a mirrored one ends 0.032 um past one.
proc on_reserved_pattern {x orient width} {
  set step 0.192
  if {$orient eq "MY"} {
    return [expr {[snap_down [expr {$x + $width - 0.032}] $step] + 0.032 - $width}]
  }
  return [snap_down $x $step]
}

set column_bottom [snap_up [expr {($die_height - $column_height) / 2.0}] $m4_pitch]
set column_top [expr {$column_bottom + $column_height}]
set left_x [on_reserved_pattern [expr {$margin + 0.192}] $left_orient $tile_width]
if {$left_x < $margin} {
  set left_x [expr {$left_x + 0.192}]
}
set center_left [expr {$left_x + $tile_width}]
set right_x [on_reserved_pattern [expr {$center_left + $center_width}] $right_orient $tile_width]
set center_right $right_x
if {$right_x + $tile_width > $margin + $core_width} {
  error "floorplan: the right tile column runs past the core"
}

foreach inst $tiles {
  regexp {([0-9]+)$} [$inst getName] -> index
  set row [expr {$index % 4}]
  set y [expr {$column_top - $tile_height - $row * $tile_pitch}]
  if {$index < 4} {
    set x $left_x
    set orient $left_orient
  } else {
    set x $right_x
    set orient $right_orient
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
puts [format "floorplan: tile columns from y = %.3f to %.3f um, center column from x = %.3f to %.3f um" \
  $column_bottom $column_top $center_left $center_right]

# Place the query SRAMs at mid-height
# Buffer A (SRAMs 0 and 1) stands above buffer B (SRAMs 2 and 3). The even
# SRAMs serve the left tiles and keep their pins on the west edge; the odd
# ones are mirrored to face east.
set query_left_x [snap_up [expr {$center_left + $band}] $m4_pitch]
set query_right_x [snap_up [expr {$query_left_x + $query_width + $spine}] $m4_pitch]
set query_block_height [expr {2 * $query_height + $spine}]
set query_bottom [snap_up [expr {($column_bottom + $column_top - $query_block_height) / 2.0}] $m4_pitch]
set query_upper [snap_up [expr {$query_bottom + $query_height + $spine}] $m4_pitch]
foreach inst $query_srams {
  regexp {u_qbuf([0-9])} [$inst getName] -> index
  set y [expr {$index < 2 ? $query_upper : $query_bottom}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $query_left_x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $query_right_x $y] -orientation MY -exact
  }
}

# Place the score SRAMs above the south band
# The left pair (tiles 0 to 3) and the right pair (tiles 4 to 7) stand as
# two stacks that face each other across the score logic, even SRAMs
# below. The stacks keep clear of the tiles' pins on both sides.
set score_master [[lindex $score_srams 0] getMaster]
set score_width [microns [$score_master getWidth]]
set score_height [microns [$score_master getHeight]]
set score_gap 14.0
set score_block_width [expr {2 * $score_width + $score_gap}]
set center_mid [expr {($center_left + $center_right) / 2.0}]
set score_left_x [snap_down [expr {$center_mid - $score_block_width / 2.0}] $m4_pitch]
set score_right_x [snap_up [expr {$score_left_x + $score_width + $score_gap}] $m4_pitch]
set score_bottom [snap_up [expr {$column_bottom + $halo}] $m4_pitch]
set score_upper [snap_up [expr {$score_bottom + $score_height + $spine}] $m4_pitch]
foreach {pattern x y orient} [list \
    *score_left_even* $score_left_x $score_bottom MY \
    *score_left_odd* $score_left_x $score_upper MY \
    *score_right_even* $score_right_x $score_bottom R0 \
    *score_right_odd* $score_right_x $score_upper R0] {
  set inst [instance_named $score_srams $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Place the key memories above the score SRAMs
# The two memories face each other across the corner turner, whose key
# columns then run north up the middle of the column to every tile row.
set key_master [[lindex $key_memories 0] getMaster]
set key_width [microns [$key_master getWidth]]
set key_gap 15.0
set key_left_x [snap_down [expr {$center_mid - $key_gap / 2.0 - $key_width}] $m4_pitch]
set key_right_x [snap_up [expr {$center_mid + $key_gap / 2.0}] $m4_pitch]
set key_bottom [snap_up [expr {$score_upper + $score_height + 4 * $halo}] $m4_pitch]
place_macro -macro_name [[instance_named $key_memories *keymem_even*] getName] \
  -location [list $key_left_x $key_bottom] -orientation MY -exact
place_macro -macro_name [[instance_named $key_memories *keymem_odd*] getName] \
  -location [list $key_right_x $key_bottom] -orientation R0 -exact

# Fix every macro
foreach inst [concat $tiles $query_srams $score_srams $key_memories] {
  $inst setPlacementStatus FIRM
}

# Keep logic out of the channels between tiles
# The channels carry the top's wires to the west pins and the grid. Soft
# blockages leave them to buffers that the repair steps need there.
foreach row {0 1 2} {
  foreach x [list $left_x $right_x] {
    set y_low [expr {$column_top - ($row + 1) * $tile_pitch}]
    set y_high [expr {$column_top - $row * $tile_pitch - $tile_height}]
    set blockage [odb::dbBlockage_create $block [dbu $x] [dbu $y_low] [dbu [expr {$x + $tile_width}]] [dbu $y_high]]
    $blockage setSoft
  }
}

# Place the pins
source flow/top_pins.tcl

# Insert taps and endcaps, cutting the rows around every macro
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Report the rows and the planned utilization
set center_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_low [expr {max([microns [$box xMin]], $center_left)}]
  set x_high [expr {min([microns [$box xMax]], $center_right)}]
  if {$x_high > $x_low} {
    set center_rows [expr {$center_rows + ($x_high - $x_low) * $row_height}]
  }
}
set all_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set all_rows [expr {$all_rows + [microns [$box dx]] * $row_height}]
}
puts [format "floorplan: %.0f um2 of rows, %.0f um2 of them in the center column" $all_rows $center_rows]
puts [format "floorplan: utilization %.1f%% at synthesis, %.1f%% after scan" \
  [expr {100.0 * $cell_area / $all_rows}] [expr {100.0 * ($cell_area + $scan_growth) / $all_rows}]]

# Write the checkpoint
write_db $result_dir/2_1_floorplan.odb
puts "floorplan: wrote $result_dir/2_1_floorplan.odb"
