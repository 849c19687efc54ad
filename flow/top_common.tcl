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
