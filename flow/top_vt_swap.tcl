# Top level threshold-voltage swap after the last route

source flow/platform.tcl
source flow/reports.tcl
source flow/top_common.tcl
set result_dir $::env(RESULT_DIR)
set db_in $::env(DB_IN)
set db_out $::env(DB_OUT)
set spef $result_dir/5_2_vt_routed.spef
set step $::env(VT_STEP)

read_db $db_in
set block [ord::get_db_block]

# Extract the routed wires
# As in the routed repair stage, a session of its own extracts, with the
# cut layers' resistances from the kit's RC script.
if {$step eq "extract"} {
  set vias 0
  set stream [open $rc_script]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
      incr vias
    }
  }
  close $stream
  if {$vias == 0} {
    error "vt: no via resistance in $rc_script"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  puts "vt: wrote $spef"
  exit
}

if {$step ne "swap"} {
  error "vt: unknown VT_STEP $step"
}

# Load both corners on the extracted wires
set corners {slow fast}
read_kit_liberty $corners
read_macro_liberty $corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_corner_slack "routed before swap"

# Swap cells of the worst setup paths to the fastest flavor
# The last route can leave a miss of a few ps with no repair after it (run
# signoff_07: setup -0.2 ps at SS, hold -0.6 ps at FF). The flavors of a
# cell share its footprint and pin shapes, so a swap changes no wire and
# needs no route. A setup swap takes the slowest stage of the worst path
# whose cell has an SLVT twin, and a hold swap takes a cell of the worst
# hold path, the launching register included, to its RVT twin. A swap
# stays only if it costs the other check nothing below its target.
set setup_target_ps [expr {[info exists ::env(VT_SETUP_TARGET_PS)] ? $::env(VT_SETUP_TARGET_PS) : 5.0}]
set hold_target_ps [expr {[info exists ::env(VT_HOLD_TARGET_PS)] ? $::env(VT_HOLD_TARGET_PS) : 2.0}]
set max_swaps 200
set swaps 0
set tried [dict create]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc twin {master_name flavor} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base old_flavor] || $old_flavor eq $flavor} {
    return ""
  }
  set twin_name ${base}_ASAP7_75t_$flavor
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $twin_name]} {
      return ""
    }
  }
  set twins [get_lib_cells -quiet */$twin_name]
  if {[llength $twins] == 0} {
    return ""
  }
  return [lindex $twins 0]
}

# Worst setup at SS and worst hold at either corner, in ps
# Each swap is followed by a full query of both, which also keeps the
# timer's incremental update from leaving stale arrivals behind.
proc worst_slacks {} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold 1e6
  foreach scene [sta::scenes] {
    set hold [expr {min($hold, 1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min])}]
  }
  return [list $setup $hold]
}

proc output_slack {cell property} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap {cell master} {
  set inst [sta::sta_to_db_inst $cell]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  replace_cell $cell $master
  if {[[$inst getMaster] getWidth] != $width || [[$inst getMaster] getHeight] != $height} {
    error "vt: [get_full_name $cell] changed its footprint as [get_name $master]"
  }
}

# Setup: speed up the worst path
lassign [worst_slacks] setup hold
while {$setup < $setup_target_ps && $swaps < $max_swaps} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set best ""
  set best_delay -1.0
  set previous_arrival ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_arrival ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set delay [expr {$arrival - $previous_arrival}]
      if {![dict exists $registers $name] && ![dict exists $tried $name]
          && [twin [get_property $cell ref_name] SL] ne "" && $delay > $best_delay} {
        set best $cell
        set best_delay $delay
      }
    }
    set previous_arrival $arrival
  }
  if {$best eq ""} {
    puts [format "vt: setup %.1f ps, no cell left to swap on the path to %s" $setup \
      [get_full_name [get_property $path_end endpoint]]]
    break
  }
  set name [get_full_name $best]
  dict set tried $name 1
  set old_master [get_property $best ref_name]
  set new_master [twin $old_master SL]
  swap $best $new_master
  lassign [worst_slacks] new_setup new_hold
  if {$new_hold < min($hold, $hold_target_ps) || [output_slack $best slack_min] < $hold_target_ps} {
    swap $best [get_lib_cells */$old_master]
    lassign [worst_slacks] setup hold
    puts [format "vt: kept %s as %s, hold as %s %.1f ps" $name $old_master [get_name $new_master] $new_hold]
    continue
  }
  incr swaps
  puts [format "vt: setup %.1f to %.1f ps: %s from %s to %s (stage %.1f ps)" \
    $setup $new_setup $name $old_master [get_name $new_master] $best_delay]
  set setup $new_setup
  set hold $new_hold
}

# Hold: slow down the worst hold path
while {$hold < $hold_target_ps && $swaps < $max_swaps} {
  set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set end_cell [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
  set candidates {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name ne $end_cell && ![dict exists $tried $name] && [twin [get_property $cell ref_name] R] ne ""} {
      lappend candidates $cell
    }
  }
  set fixed 0
  foreach cell $candidates {
    set name [get_full_name $cell]
    dict set tried $name 1
    set old_master [get_property $cell ref_name]
    set new_master [twin $old_master R]
    swap $cell $new_master
    lassign [worst_slacks] new_setup new_hold
    if {$new_setup < min($setup, $setup_target_ps) || [output_slack $cell slack_max] < $setup_target_ps
        || $new_hold <= $hold} {
      swap $cell [get_lib_cells */$old_master]
      lassign [worst_slacks] setup hold
      puts [format "vt: kept %s as %s, setup %.1f ps and hold %.1f ps as %s" $name $old_master $new_setup $new_hold [get_name $new_master]]
      continue
    }
    incr swaps
    puts [format "vt: hold %.1f to %.1f ps: %s from %s to %s" $hold $new_hold $name $old_master [get_name $new_master]]
    set setup $new_setup
    set hold $new_hold
    set fixed 1
    break
  }
  if {!$fixed} {
    puts [format "vt: hold %.1f ps, no cell left to swap on the path to %s" $hold [get_full_name [get_property $path_end endpoint]]]
    break
  }
}

report_corner_slack "routed after swap"
puts "vt: swapped $swaps cells"
write_db $db_out
puts "vt: wrote $db_out"
