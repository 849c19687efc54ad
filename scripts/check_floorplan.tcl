# Tile floorplan and scan check

source flow/platform.tcl
set db_file $::env(CHECK_DB)

# The specification's tile utilization
set max_utilization 0.58
if {[info exists ::env(CHECK_MAX_UTILIZATION)]} {
  set max_utilization $::env(CHECK_MAX_UTILIZATION)
}

set failures 0
proc verdict {item passed detail} {
  global failures
  if {$passed} {
    puts "check: PASS $item: $detail"
  } else {
    puts "check: FAIL $item: $detail"
    incr failures
  }
}

puts "check: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Utilization
# Every placed cell counts, taps, endcaps, tie cells and repair buffers
# included; only filler and decap cells, which add no logic, are left out.
set cell_area 0.0
set counted 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    incr skipped
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr counted
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
verdict utilization [expr {$utilization <= $max_utilization}] \
  [format "%.2f%% of the %.1f x %.1f um core (%d cells, %.1f um2; %d filler or decap left out), limit %.1f%%" \
    [expr {100.0 * $utilization}] [um [$core dx]] [um [$core dy]] $counted $cell_area $skipped [expr {100.0 * $max_utilization}]]

# Pins on the inner edge
# Each signal pin must be one placed M4 shape touching the west die edge.
set misplaced {}
set signal_pins 0
set clock_y ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  set good [expr {[llength $boxes] == 1}]
  foreach box $boxes {
    if {[[$box getTechLayer] getName] ne "M4" || [$box xMin] != [$die xMin]} {
      set good 0
    }
    if {[$bterm getName] eq "clk"} {
      set clock_y [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
  }
  if {!$good} {
    lappend misplaced [$bterm getName]
  }
}
verdict pins [expr {[llength $misplaced] == 0 && $signal_pins > 0}] \
  "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins signal pins on M4 at the west edge[expr {[llength $misplaced] ? ", off: [lrange $misplaced 0 9]" : ""}]"

# Clock pin at mid-height
# Near means within one pin pitch (eight M4 tracks) of the die's middle.
set middle [expr {[um [$die dy]] / 2.0}]
set clock_ok [expr {$clock_y ne "" && abs($clock_y - $middle) <= 0.384}]
verdict clock_pin $clock_ok [expr {$clock_y eq "" ? "no clk pin" : [format "clk at y = %.3f um, middle %.3f um" $clock_y $middle]}]

# Routing layers in the settings
set top_level [[$tech findLayer M5] getRoutingLevel]
set setting_layers [list $max_route_layer $min_clock_layer]
set setting_ok 1
foreach layer $setting_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    set setting_ok 0
  }
}
set block_max [$block getMaxRoutingLayer]
if {$block_max > $top_level} {
  set setting_ok 0
}
verdict layer_settings $setting_ok \
  "flow routes signals $min_route_layer-$max_route_layer and clocks $min_clock_layer-$max_route_layer, database top routing level $block_max"

# Routing layers in the grid
# Every supply wire and via stays on M1 to M5, and the supply pins are on M5.
set above {}
set supply_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layers {}
        if {[$box getTechVia] ne "NULL"} {
          set layers [list [[$box getTechVia] getTopLayer]]
        } elseif {[$box getBlockVia] ne "NULL"} {
          set layers [list [[$box getBlockVia] getTopLayer]]
        }
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        if {[$layer getRoutingLevel] > $top_level} {
          lappend above "[$net getName] on [$layer getName]"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pins "[$bterm getName]:[[$box getTechLayer] getName]"
    }
  }
}
set supply_layers [lsort -unique [lmap pin $supply_pins {lindex [split $pin :] 1}]]
verdict grid_layers [expr {[llength $above] == 0 && $supply_layers eq "M5" && [llength $supply_pins] > 0}] \
  "[llength $above] supply shapes above M5, [llength $supply_pins] supply pins on [join $supply_layers {, }]"

# Scan flops
# Every register must be a scan flop with its enable connected. Once any
# chain is stitched, every scan input must be on a chain.
set plain {}
set scan_flops 0
set open_enables 0
set stitched 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^SDF} $name]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      incr open_enables
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
set chains_ok [expr {$stitched == 0 || $stitched == $scan_flops}]
verdict scan [expr {[llength $plain] == 0 && $open_enables == 0 && $scan_flops > 0 && $chains_ok}] \
  "$scan_flops scan flops, [llength $plain] plain flops or latches[expr {[llength $plain] ? " such as [lrange $plain 0 4]" : ""}], $open_enables open enables, $stitched stitched scan inputs"

# Verdict
if {$failures} {
  puts "check: $failures items failed"
  exit 1
}
puts "check: all items passed"
