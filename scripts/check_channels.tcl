# Tile utilization and channel check

set top_db [expr {[info exists ::env(CHANNEL_TOP_DB)] ? $::env(CHANNEL_TOP_DB) : ""}]
set tile_db [expr {[info exists ::env(CHANNEL_TILE_DB)] ? $::env(CHANNEL_TILE_DB) : ""}]

# The specification's limits
set max_utilization 0.58
if {[info exists ::env(CHANNEL_MAX_UTILIZATION)]} {
  set max_utilization $::env(CHANNEL_MAX_UTILIZATION)
}
set max_channel 10.0
if {[info exists ::env(CHANNEL_MAX_UM)]} {
  set max_channel $::env(CHANNEL_MAX_UM)
}

set failures 0
proc verdict {item passed detail} {
  global failures
  if {$passed} {
    puts "channels: PASS $item: $detail"
  } else {
    puts "channels: FAIL $item: $detail"
    incr failures
  }
}

proc stop {message} {
  puts "channels: $message"
  puts "channels: FAIL"
  exit 1
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Check the inputs
foreach {name path} [list CHANNEL_TOP_DB $top_db CHANNEL_TILE_DB $tile_db] {
  if {$path eq ""} {
    stop "set $name to a database"
  }
  if {![file isfile $path]} {
    stop "$path does not exist"
  }
}

# Read the top
puts "channels: reading $top_db"
if {[catch {read_db $top_db} message]} {
  stop "cannot read $top_db: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "channels: %s, die %.3f x %.3f um, core from (%.3f, %.3f) to (%.3f, %.3f) um" [$block getName] \
  [um [$die dx]] [um [$die dy]] [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# Read the tile into a database of its own
# The tile is measured on its own final layout, since the top holds only
# its abstract.
puts "channels: reading $tile_db"
set tile_database [odb::dbDatabase_create]
if {[catch {odb::read_db $tile_database $tile_db} message]} {
  stop "cannot read $tile_db: $message"
}
set tile_block [[$tile_database getChip] getBlock]
set tile_name [$tile_block getName]
set tile_units [expr {double([$tile_block getDefUnits])}]

# Measure the tile's utilization
# Every standard cell counts, taps and tie cells included; filler and
# decap cells, which hold no logic, are left out.
set logic_area 0.0
set tap_area 0.0
set logic_cells 0
set tap_cells 0
set skipped 0
foreach inst [$tile_block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[$master getWidth] * [$master getHeight] / ($tile_units * $tile_units)}]
  if {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    incr skipped
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
    incr tap_cells
  } elseif {[string match CORE* $type]} {
    set logic_area [expr {$logic_area + $area}]
    incr logic_cells
  } else {
    stop "$tile_name holds [$inst getName] of $type master [$master getName], which is not a standard cell"
  }
}
set tile_core [$tile_block getCoreArea]
set core_area [expr {[$tile_core dx] * [$tile_core dy] / ($tile_units * $tile_units)}]
set utilization [expr {($logic_area + $tap_area) / $core_area}]
puts [format "channels: %s core %.3f x %.3f um, %.1f um2" $tile_name \
  [expr {[$tile_core dx] / $tile_units}] [expr {[$tile_core dy] / $tile_units}] $core_area]
puts [format "channels: %s cells %d, %.1f um2 (%.2f%%); taps %d, %.1f um2; filler and decap left out %d" $tile_name \
  $logic_cells $logic_area [expr {100.0 * $logic_area / $core_area}] $tap_cells $tap_area $skipped]
verdict utilization [expr {$utilization <= $max_utilization}] \
  [format "%s standard cells fill %.2f%% of its core, limit %.1f%%" $tile_name \
    [expr {100.0 * $utilization}] [expr {100.0 * $max_utilization}]]

# Find the tiles and the other macros
set tiles {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $tile_name} {
    lappend tiles $inst
  } else {
    lappend macros $inst
  }
}
if {[llength $tiles] == 0} {
  stop "[$block getName] holds no instance of $tile_name"
}
set unplaced {}
foreach inst [concat $tiles $macros] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  stop "[llength $unplaced] macros are not placed, such as [lrange $unplaced 0 3]"
}

# Compare the abstract with the tile's own outline
set tile_master [[lindex $tiles 0] getMaster]
set tile_die [$tile_block getDieArea]
set abstract_ok [expr {abs([um [$tile_master getWidth]] - [$tile_die dx] / $tile_units) < 0.001 \
  && abs([um [$tile_master getHeight]] - [$tile_die dy] / $tile_units) < 0.001}]
verdict abstract $abstract_ok [format "abstract %.3f x %.3f um, layout %.3f x %.3f um" \
  [um [$tile_master getWidth]] [um [$tile_master getHeight]] \
  [expr {[$tile_die dx] / $tile_units}] [expr {[$tile_die dy] / $tile_units}]]

# Sort the tiles into columns
# A tile whose center lies left of the die's center is in the left column.
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set columns(left) {}
set columns(right) {}
foreach inst $tiles {
  set box [$inst getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $die_middle ? "left" : "right"}]
  lappend columns($side) [list [$box yMax] $inst]
}
puts "channels: tile     column orient        x        y"
foreach side {left right} {
  set columns($side) [lsort -integer -decreasing -index 0 $columns($side)]
  foreach entry $columns($side) {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    puts [format "channels: %-8s %-6s %-6s %8.3f %8.3f" [$inst getName] $side [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]]]
  }
}
verdict columns [expr {[llength $columns(left)] == 4 && [llength $columns(right)] == 4}] \
  "[llength $columns(left)] tiles in the left column, [llength $columns(right)] in the right, four expected in each"

# Check that each column is straight
foreach side {left right} {
  set edges {}
  foreach entry $columns($side) {
    lappend edges [um [[[lindex $entry 1] getBBox] xMin]]
  }
  set edges [lsort -unique -real $edges]
  if {[llength $edges]} {
    verdict ${side}_column_edge [expr {[llength $edges] == 1}] \
      "tiles start at x = [join [lmap edge $edges {format %.3f $edge}] {, }] um"
  }
}

# Measure the channels between tiles
foreach side {left right} {
  foreach upper [lrange $columns($side) 0 end-1] lower [lrange $columns($side) 1 end] {
    set upper_inst [lindex $upper 1]
    set lower_inst [lindex $lower 1]
    set gap [um [expr {[[$upper_inst getBBox] yMin] - [[$lower_inst getBBox] yMax]}]]
    verdict "channel [$upper_inst getName]-[$lower_inst getName]" [expr {$gap > 0 && $gap <= $max_channel}] \
      [format "%.3f um, limit %.1f um" $gap $max_channel]
  }
}

# Measure each column's gap to the center column's macros
# The gap is taken to the nearest macro that lies inside the column's
# height, on the center's side.
foreach side {left right} {
  if {[llength $columns($side)] == 0} {
    continue
  }
  set bottom ""
  set top ""
  set inner ""
  foreach entry $columns($side) {
    set box [[lindex $entry 1] getBBox]
    set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
    set top [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
    if {$side eq "left"} {
      set inner [expr {$inner eq "" ? [$box xMax] : max($inner, [$box xMax])}]
    } else {
      set inner [expr {$inner eq "" ? [$box xMin] : min($inner, [$box xMin])}]
    }
  }
  set nearest ""
  set nearest_gap ""
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top} {
      continue
    }
    set gap [expr {$side eq "left" ? [$box xMin] - $inner : $inner - [$box xMax]}]
    if {$nearest_gap eq "" || $gap < $nearest_gap} {
      set nearest_gap $gap
      set nearest [$inst getName]
    }
  }
  if {$nearest eq ""} {
    puts "channels: no macro of the center column lies beside the $side column"
  } else {
    verdict "${side}_column_to_macros" [expr {$nearest_gap > 0}] \
      [format "%.3f um to %s, the nearest" [um $nearest_gap] $nearest]
  }
}

# Measure the margins to the core edges
set all_tiles [concat $columns(left) $columns(right)]
set low_x ""
set high_x ""
set low_y ""
set high_y ""
foreach entry $all_tiles {
  set box [[lindex $entry 1] getBBox]
  set low_x [expr {$low_x eq "" ? [$box xMin] : min($low_x, [$box xMin])}]
  set high_x [expr {$high_x eq "" ? [$box xMax] : max($high_x, [$box xMax])}]
  set low_y [expr {$low_y eq "" ? [$box yMin] : min($low_y, [$box yMin])}]
  set high_y [expr {$high_y eq "" ? [$box yMax] : max($high_y, [$box yMax])}]
}
set margins [list west [expr {$low_x - [$core xMin]}] east [expr {[$core xMax] - $high_x}] \
  south [expr {$low_y - [$core yMin]}] north [expr {[$core yMax] - $high_y}]]
set inside 1
set text {}
foreach {edge margin} $margins {
  lappend text [format "%s %.3f" $edge [um $margin]]
  if {$margin < 0} {
    set inside 0
  }
}
verdict core_margins $inside "tiles to the core edges: [join $text {, }] um"

# Verdict
if {$failures} {
  puts "channels: FAIL ($failures [expr {$failures == 1 ? {item} : {items}}] missed)"
  exit 1
}
puts "channels: PASS"
