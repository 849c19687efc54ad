# Top level settings

# Route signals on M2 to M7 and the clocks on M4 to M7
# M8 and M9 carry power only, and the tiles leave the top M6 and M7 above
# them.
set max_route_layer M7
set min_clock_layer M4

# Read the macros' timing views for the loaded corners
# The views come from MACRO_LIBS_SLOW, MACRO_LIBS_FAST and
# MACRO_LIBS_TYPICAL.
proc read_macro_liberty {corners} {
  foreach corner $corners {
    set variable MACRO_LIBS_[string toupper $corner]
    if {![info exists ::env($variable)]} {
      error "top: $variable is not set"
    }
    foreach lib $::env($variable) {
      read_liberty -corner $corner $lib
    }
  }
}

# Masters whose clock pins join the register tree after it is built
set deferred_clock_masters {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
set deferred_clock_pins {clk wclk rclk}

# Read the tiles' own insertion delay
# A tile's registers are clocked, on average, midway between the view's
# minimum and maximum clock tree paths after its clk pin.
proc tile_insertion_ps {corner} {
  set variable MACRO_LIBS_[string toupper $corner]
  foreach lib_file $::env($variable) {
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    if {![regexp {library\s*\(\s*"?agu_tile} $text]} {
      continue
    }
    regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set paths {}
    foreach kind {min max} {
      if {![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
        error "cts: no ${kind}_clock_tree_path in $lib_file"
      }
      lappend paths [expr {$value * $scale}]
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  }
  error "cts: no agu_tile view in $variable"
}

# Measure the mean clock arrival of a clock's registers
proc mean_register_arrival_ps {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Mean early clock arrival at a clock's registers
# With the slow and fast corners loaded, a pin's early arrival is the fast
# corner's.
proc mean_register_early_arrival_ps {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Clock pins of a clock's edge-triggered registers on port paths
# A register whose data input a path from an input port reaches, or whose
# output starts a path to an output port, in the constraints as read.
proc port_register_clock_pins {clock_name} {
  set edge {}
  foreach cell [all_registers -edge_triggered -clock $clock_name -cells] {
    dict set edge [get_full_name $cell] 1
  }
  set cells {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 50000 -endpoint_path_count 1] {
    dict set cells [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 50000 -endpoint_path_count 1] {
    dict set cells [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] 1
  }
  set pins {}
  foreach name [lsort [dict keys $cells]] {
    if {![dict exists $edge $name]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Furthest port register from the registers' mean, at SS and at FF
# Returns {late early count}: the largest distance from the mean of the
# late (slow corner) and scaled early (fast corner) arrivals.
proc port_register_spread_ps {fast_scale} {
  set mean_late [mean_register_arrival_ps clk]
  set mean_early [mean_register_early_arrival_ps clk]
  set worst_late 0.0
  set worst_early 0.0
  set pins [port_register_clock_pins clk]
  foreach pin $pins {
    set worst_late [expr {max($worst_late, abs([get_property $pin arrival_max_rise] - $mean_late))}]
    set worst_early [expr {max($worst_early, abs($fast_scale * ([get_property $pin arrival_min_rise] - $mean_early)))}]
  }
  return [list $worst_late $worst_early [llength $pins]]
}

# The clock gate or port at the head of a clock net's branch
# Buffers are passed through; the first driver that is not a buffer (a
# clock gate, or the clock port) names the branch.
proc clock_branch_head {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "net [$net getName]"}]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return "cell [$inst getName]"
    }
    set net [$input getNet]
  }
  error "clock_branch_head: no head above [$net getName]"
}

# Move outlying port registers to leaves near the mean
# Returns the number moved. See the repair stage's comment for the limits.
proc hang_port_registers {move_ps move_fast_ps keep_ps twin_keep_ps reach_um most_added fast_scale} {
  set mean_late [mean_register_arrival_ps clk]
  set mean_early [mean_register_early_arrival_ps clk]
  # Every register's offsets and every leaf's registers
  set offsets {}
  set leaf_pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "eco: no clock arrival at [get_full_name $pin]"
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict set offsets [get_full_name $pin] [list [expr {$late - $mean_late}] [expr {$fast_scale * ($early - $mean_early)}]]
    dict lappend leaf_pins [[$iterm getNet] getName] [get_full_name $pin]
  }
  # Leaves that may take a register: driven by a buffer, with register
  # clock pins as their only loads, all within the keep limit on average
  set block [ord::get_db_block]
  set leaves {}
  dict for {net_name pins} $leaf_pins {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inputs 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs != [llength $pins]} {
      continue
    }
    set sum_late 0.0
    set sum_early 0.0
    foreach name $pins {
      lassign [dict get $offsets $name] late early
      set sum_late [expr {$sum_late + $late}]
      set sum_early [expr {$sum_early + $early}]
    }
    set late [expr {$sum_late / [llength $pins]}]
    set early [expr {$sum_early / [llength $pins]}]
    if {abs($late) <= $keep_ps && abs($early) <= $keep_ps} {
      dict set leaves $net_name [list [clock_branch_head $net] $late $early]
    }
  }
  set port_pins [port_register_clock_pins clk]
  set worst_late 0.0
  set worst_early 0.0
  foreach pin $port_pins {
    lassign [dict get $offsets [get_full_name $pin]] late early
    set worst_late [expr {max($worst_late, abs($late))}]
    set worst_early [expr {max($worst_early, abs($early))}]
  }
  puts [format "eco: %d port registers, mean clock arrival %.1f ps at SS and %.1f ps early at FF, furthest %.1f ps at SS and %.1f ps at FF" \
    [llength $port_pins] $mean_late $mean_early $worst_late $worst_early]
  if {[llength $port_pins] == 0} {
    error "eco: no port register found"
  }
  set reach [ord::microns_to_dbu $reach_um]
  set added {}
  set late_left {}
  set moved 0
  foreach pin $port_pins {
    set name [get_full_name $pin]
    lassign [dict get $offsets $name] late early
    if {abs($late) <= $move_ps && abs($early) <= $move_fast_ps} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set head [clock_branch_head $net]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance [expr {$reach + 1}]
    dict for {leaf_name leaf} $leaves {
      if {$leaf_name eq [$net getName] || [lindex $leaf 0] ne $head
          || ([dict exists $added $leaf_name] && [dict get $added $leaf_name] >= $most_added)} {
        continue
      }
      set leaf_net [$block findNet $leaf_name]
      foreach other [$leaf_net getITerms] {
        lassign [$other getAvgXY] found other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $leaf_name
        }
      }
    }
    if {$best eq ""} {
      puts [format "eco: port register %s at %+.1f ps (SS) and %+.1f ps (FF) from the mean: no leaf of %s within %.0f um" \
        $name $late $early $head $reach_um]
      if {$late > 0 && $early > 0} {
        dict lappend late_left [$net getName] $iterm
      }
      continue
    }
    set from [$net getName]
    $iterm disconnect
    $iterm connect [$block findNet $best]
    dict incr added $best
    incr moved
    lassign [dict get $leaves $best] leaf_head leaf_late leaf_early
    puts [format "eco: port register %s at %+.1f ps (SS) and %+.1f ps (FF) from the mean: %s to %s (%+.1f and %+.1f ps), %.1f um away" \
      $name $late $early $from $best $leaf_late $leaf_early [ord::dbu_to_microns $best_distance]]
  }

  # Late registers with no leaf near the mean get a twin of their leaf's
  # buffer, fed from the net above the leaf's parent buffer, so that they
  # skip one stage of the tree (in run signoff_03, the long-wire repeater
  # wire9786). The twin's arrival is read as the parent buffer's input
  # arrival plus the leaf buffer's own delay, without the twin's own
  # wires, and the twin is made only if that stands within the twin's keep
  # limit at both corners.
  dict for {net_name iterms} $late_left {
    set net [$block findNet $net_name]
    set leaf_driver [[$net getFirstOutput] getInst]
    set leaf_input [$leaf_driver findITerm A]
    set parent_driver [[[$leaf_input getNet] getFirstOutput] getInst]
    set parent_input [$parent_driver findITerm A]
    if {![regexp {^(BUF|HB)} [[$leaf_driver getMaster] getName]] || $parent_input eq "NULL"
        || ![regexp {^(BUF|HB)} [[$parent_driver getMaster] getName]] || [$parent_input getNet] eq "NULL"} {
      puts "eco: [llength $iterms] late port registers on $net_name: no buffer above its leaf buffer, kept"
      continue
    }
    set leaf_name [$leaf_driver getName]
    set parent_name [$parent_driver getName]
    if {[catch {
      set stage_late [expr {[get_property [get_pins $leaf_name/Y] arrival_max_rise] - [get_property [get_pins $leaf_name/A] arrival_max_rise]}]
      set stage_early [expr {[get_property [get_pins $leaf_name/Y] arrival_min_rise] - [get_property [get_pins $leaf_name/A] arrival_min_rise]}]
      set twin_late [expr {[get_property [get_pins $parent_name/A] arrival_max_rise] + $stage_late - $mean_late}]
      set twin_early [expr {$fast_scale * ([get_property [get_pins $parent_name/A] arrival_min_rise] + $stage_early - $mean_early)}]
    } message]} {
      puts "eco: [llength $iterms] late port registers on $net_name: arrivals at $leaf_name and $parent_name not read ($message), kept"
      continue
    }
    if {abs($twin_late) > $twin_keep_ps || abs($twin_early) > $twin_keep_ps} {
      puts [format "eco: %d late port registers on %s: a twin of %s above %s would stand %+.1f ps (SS) and %+.1f ps (FF) from the mean, kept" \
        [llength $iterms] $net_name $leaf_name $parent_name $twin_late $twin_early]
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    lassign [free_point [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]] twin_x twin_y
    set twin [odb::dbInst_create $block [$leaf_driver getMaster] ${leaf_name}_port]
    set twin_net [odb::dbNet_create $block ${net_name}_port]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [$parent_input getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation $twin_x $twin_y
    $twin setPlacementStatus PLACED
    incr moved [llength $iterms]
    puts [format "eco: %d late port registers on %s to %s, fed from %s above %s, at (%.1f, %.1f): read %+.1f ps (SS) and %+.1f ps (FF) from the mean" \
      [llength $iterms] $net_name [$twin getName] [[$parent_input getNet] getName] $parent_name \
      [ord::dbu_to_microns $twin_x] [ord::dbu_to_microns $twin_y] $twin_late $twin_early]
  }
  return $moved
}

# Offset between the tiles' view and flat timing
# On run top_route_02's routed top, flat timing (the tile's own netlist and
# parasitics) put each tile's registers 17.6 to 19.7 ps later against the
# top's registers than the tile's pin arrival plus the view's insertion
# delay did (tiles 0, 2 and 3 at SS): the view's clock paths start from an
# ideal transition at the pin. Branch timing adds this offset to the view.
set tile_view_offset_ps 18.5

# Find a tile's branch delay buffers
# The chain runs from the row's tap through the branch's delay buffers
# (clkdly_<tile>_*) to the buffer beside the pin (clkbuf_<tile>). Returns
# the delay buffers from the pin's side up.
proc tile_branch_delays {tile_name} {
  set block [ord::get_db_block]
  set pin_buffer [$block findInst clkbuf_$tile_name]
  if {$pin_buffer eq "NULL"} {
    error "top: no clkbuf_$tile_name ahead of $tile_name/clk"
  }
  set chain {}
  set inst $pin_buffer
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match "clkdly_${tile_name}_*" [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
  }
  return $chain
}

# Move a point off the macros and their halos
# A point inside a macro's halo moves to the nearer of the free rows above
# and below it. Stacked macros are passed over in the same direction.
proc macro_at {x y} {
  global macro_boxes
  set halo 1500
  if {![info exists macro_boxes]} {
    set macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
      }
    }
  }
  foreach box $macro_boxes {
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo \
        && $y >= [$box yMin] - $halo - 300 && $y <= [$box yMax] + $halo} {
      return $box
    }
  }
  return ""
}
proc free_y {x y} {
  set halo 1500
  set above $y
  while {[set box [macro_at $x $above]] ne ""} {
    set above [expr {[$box yMax] + $halo + 100}]
  }
  set below $y
  while {[set box [macro_at $x $below]] ne ""} {
    set below [expr {[$box yMin] - $halo - 400}]
  }
  return [expr {$above - $y <= $y - $below ? $above : $below}]
}

# Move a point off the macros sideways
# As free_y, to the nearer free column left or right of the macros.
proc free_x {x y} {
  set halo 1500
  set right $x
  while {[set box [macro_at $right $y]] ne ""} {
    set right [expr {[$box xMax] + $halo + 100}]
  }
  set left $x
  while {[set box [macro_at $left $y]] ne ""} {
    set left [expr {[$box xMin] - $halo - 400}]
  }
  return [expr {$right - $x <= $x - $left ? $right : $left}]
}

# The free point nearest a point, moving up, down, left or right
proc free_point {x y} {
  set free_y [free_y $x $y]
  set free_x [free_x $x $y]
  if {abs($free_x - $x) < abs($free_y - $y)} {
    return [list $free_x $y]
  }
  return [list $x $free_y]
}
