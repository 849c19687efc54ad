# Top level clock trees

source flow/platform.tcl
source flow/reports.tcl
source flow/top_common.tcl
set result_dir $::env(RESULT_DIR)
set sdc $::env(SDC)
set shift_sdc $::env(SHIFT_SDC)

read_db $result_dir/4_2_scan.odb
read_kit_liberty {slow fast}
read_macro_liberty {slow fast}
read_sdc $sdc
set block [ord::get_db_block]

# Set parasitics, layers and cells
set_kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_dont_use $dont_use_cells

# Take the SRAMs' clock pins off the tree
# The tree builder puts SRAMs and tiles on one macro tree and balances it
# coarsely against the registers. The SRAMs rejoin the register tree once
# it is built, each from a leaf buffer of its own.
set deferred {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $deferred_clock_masters} {
    continue
  }
  foreach pin $deferred_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend deferred [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: took [llength $deferred] SRAM clock pins off the tree"

# Build the trees
# clk reaches the top's registers and the tiles' clock pins, whose views
# give the tiles' own insertion delay, and ring_clk gets a tree of its own.
# LVT buffers only, the flavor of the flops.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load \
  -repair_clock_nets

# Find the leaf buffers below a clock net
# A leaf buffer of the register tree drives register clock pins. The walk
# passes every buffer that the tree builder placed, delay buffers too.
proc clock_leaf_buffers {net_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend below [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        incr registers
      }
    }
    lappend pending {*}$below
    if {$registers == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  return $leaves
}

# Hang each SRAM on the register tree
# Each SRAM gets a buffer beside its clock pin, fed from the input of the
# leaf buffer nearest that pin, so that the SRAM is clocked at the
# registers' level of the tree. The buffer is a size up from the leaves',
# since a register file's two clock pins load it with about 50 fF.
set sram_clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set by_inst {}
foreach entry $deferred {
  lassign $entry inst pin net_name
  dict lappend by_inst [$inst getName] [list $pin $net_name]
}
set leaves_of {}
dict for {inst_name pins} $by_inst {
  set inst [$block findInst $inst_name]
  set net_name [lindex $pins 0 1]
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [clock_leaf_buffers $net_name]
  }
  set first_pin [$inst findITerm [lindex $pins 0 0]]
  lassign [$first_pin getAvgXY] found pin_x pin_y
  set nearest NULL
  set nearest_distance 1e30
  foreach leaf [dict get $leaves_of $net_name] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "cts: no leaf buffer of $net_name for $inst_name"
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer_name clkbuf_sram_[string map {/ _ . _} $inst_name]
  set buffer [odb::dbInst_create $block $sram_clock_master $buffer_name]
  set macro_box [$inst getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {$pin_x - 2000}]
  } else {
    set buffer_x [expr {$pin_x + 1000}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set leaf_net [odb::dbNet_create $block ${buffer_name}_clk]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $leaf_net
  }
  puts [format "cts: %s clocked by %s, fed as %s %.1f um away" $inst_name $buffer_name \
    [$nearest getName] [expr {$nearest_distance / 1000.0}]]
}

# Give each tile's clock pin a buffer of its own
# The tree builder clusters the tiles' clock pins in pairs and drives each
# pair over up to 100 um of wire, which left slews of up to 200 ps at the
# pins at the slow corner. A strong buffer in the channel beside each pin
# keeps the long wire off the tile's pin.
set tile_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "agu_tile"} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set macro_box [$inst getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {$pin_x - 3000}]
  } else {
    set buffer_x [expr {$pin_x + 1000}]
  }
  set name [$inst getName]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name/clk] \
    -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_${name} -net_name clknet_${name}
  incr tile_buffers
}
puts "cts: buffered $tile_buffers tile clock pins"

# Repeat the tree's long wires
# The upper levels of the tree span up to 70 um between buffers, and the
# ring's registers hang on wires of up to 200 um, which left about 90 clock
# pins over the 60 ps slew limit at the typical corner. The wires' own RC
# sets these slews, so they are nearly the same at every corner.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40

# Legalize the tree's buffers
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Read the constraints again against the built tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_corner_slack "cts before repair"

# Repair setup
set setup_margin 5
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Give each scan input that misses hold a net of its own
# The chains run through flops of different gated branches, whose clocks
# differ by up to 100 ps, so many scan inputs miss hold. Each scan input
# shares its driver's net with functional loads, and hold repair put its
# delay buffers ahead of them all, which cost functional paths up to 120 ps
# of setup. A buffer beside each such scan input moves the scan load onto a
# net of its own, where hold repair can delay it alone.
set isolated 0
foreach pin [get_pins -hierarchical */SI] {
  if {[get_property $pin slack_min] >= $hold_margin} {
    continue
  }
  set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
    -buffer_name scan_hold_$isolated -net_name scan_hold_net_$isolated
  incr isolated
}
puts "cts: gave $isolated scan inputs a net of their own"
detailed_placement
estimate_parasitics -placement

# Repair hold at both corners
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Repair hold in shift mode
read_sdc $shift_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_corner_slack "cts shift before repair"
repair_timing -hold -hold_margin $hold_margin -verbose
report_corner_slack "cts shift after repair"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Recover functional setup
# Shift mode sees no functional setup, so its hold buffers can cost some.
# Buffers are kept, so that the hold repair stands.
estimate_parasitics -placement
report_corner_slack "cts before setup recovery"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the tree and timing
estimate_parasitics -placement
report_design_area
report_cts
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_corner_slack "cts after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_slew "slow and fast" 60

# Connect the new cells' supplies
global_connect

# Write the checkpoint
write_db $result_dir/4_3_cts.odb
puts "cts: wrote $result_dir/4_3_cts.odb"
