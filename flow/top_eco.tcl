# Top level routed ECO: repeat long clock wires

source flow/platform.tcl
source flow/top_common.tcl
set result_dir $::env(RESULT_DIR)
set db_in [expr {[info exists ::env(DB_IN)] ? $::env(DB_IN) : "$result_dir/5_2_route.odb"}]
set db_out [expr {[info exists ::env(DB_OUT)] ? $::env(DB_OUT) : "$result_dir/5_2_eco.odb"}]
set load_list $result_dir/5_2_eco_loads.txt
set step $::env(ECO_STEP)

read_db $db_in
if {$step eq "measure"} {
  read_kit_liberty {typical}
  read_macro_liberty {typical}
} else {
  read_kit_liberty {slow fast}
  read_macro_liberty {slow fast}
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set block [ord::get_db_block]

# Extract the routed wires
# Extraction drops the router's patches, so this session only measures and
# writes the list of loads, and a second session repairs them.
if {$step eq "measure"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

  # Find clock loads far from their drivers whose slew is near the limit
  # repair_clock_nets left a few clock wires of about 100 um, whose slew at
  # the far end reached 82 ps at the typical corner after global routing,
  # against sign-off's 60 ps. Each load more than 60 um from its driver with a
  # slew over 55 ps at the typical corner gets a buffer halfway along. The
  # other long wires stay as they are, since a buffer on one branch of the
  # tree's upper levels would skew its two halves.
  set max_distance [ord::microns_to_dbu 60]
  set max_slew 55.0
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
      if {$distance <= $max_distance} {
        continue
      }
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      puts [format "eco: %s/%s is %.1f um from its driver, slew %.1f ps" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [ord::dbu_to_microns $distance] $slew]
      if {$slew > $max_slew} {
        lappend far [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  puts "eco: [llength $far] clock loads to repeat"
  set channel [open $load_list w]
  foreach entry $far {
    puts $channel $entry
  }
  close $channel
  exit
}

# Repeat each far load
set channel [open $load_list]
set far [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $far] == 0} {
  write_db $db_out
  puts "eco: nothing to repeat, wrote $db_out"
  exit
}
remove_fillers
global_route -start_incremental
set index 0
set touched {}
foreach entry $far {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found load_x load_y
  set middle_x [expr {($load_x + $driver_x) / 2}]
  set middle_y [expr {($load_y + $driver_y) / 2}]
  set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
  set pin [get_pins $inst_name/$pin_name]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pin \
    -location [list [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y]] \
    -buffer_name clkbuf_eco_$index -net_name clknet_eco_$index
  puts [format "eco: %s/%s on %s, %.1f um from its driver, repeated by clkbuf_eco_%d" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [ord::dbu_to_microns $distance] $index]
  lappend touched $net
  incr index
}
detailed_placement
check_placement -verbose
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect

# Route the changes
detailed_route \
  -output_drc $result_dir/5_2_eco_drc.rpt \
  -verbose 1

# Write the checkpoint
write_db $db_out
puts "eco: wrote $db_out"
