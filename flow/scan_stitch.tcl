# Scan chain stitching

set in_odb [expr {[info exists ::env(IN_ODB)] ? $::env(IN_ODB) : ""}]
set out_odb [expr {[info exists ::env(OUT_ODB)] ? $::env(OUT_ODB) : ""}]
set scan_port_offset [expr {[info exists ::env(SCAN_PORT_OFFSET)] ? $::env(SCAN_PORT_OFFSET) : 0}]
set scan_chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "clk:6"}]
set scan_max_length [expr {[info exists ::env(SCAN_MAX_LENGTH)] ? $::env(SCAN_MAX_LENGTH) : 1200}]
set scan_async_ports [expr {[info exists ::env(SCAN_ASYNC_PORTS)] ? $::env(SCAN_ASYNC_PORTS) : "rst_n ring_rst_n"}]
set scan_sync_names [expr {[info exists ::env(SCAN_SYNC_NAMES)] ? $::env(SCAN_SYNC_NAMES) : "*_sync.stage1* *_sync/stage1*"}]
set scan_report [expr {[info exists ::env(SCAN_REPORT)] ? $::env(SCAN_REPORT) : ""}]

# Read the database
if {$in_odb ne ""} {
  read_db $in_odb
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "scan: no database is loaded and IN_ODB is not set"
}
if {$scan_report eq "" && $out_odb ne ""} {
  set scan_report [file rootname $out_odb]_chains.rpt
}
if {$scan_report eq ""} {
  error "scan: set SCAN_REPORT or OUT_ODB to name the chain report"
}
puts "scan: [llength [$block getInsts]] instances in [$block getName]"

# Sort masters into buffers, inverters, clock gates and flops
proc cell_kind {master} {
  set name [$master getName]
  if {[info exists ::scan_cell_kind($name)]} {
    return $::scan_cell_kind($name)
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  if {[regexp {^(BUF|HB[0-9]|CKBUF)} $name]} {
    set kind buffer
  } elseif {[regexp {^(INV|CKINV)} $name]} {
    set kind inverter
  } elseif {[regexp {^ICG} $name]} {
    set kind clock_gate
  } elseif {[regexp {^TIE} $name]} {
    set kind tie
  } elseif {"SI" in $pins && "SE" in $pins && "QN" in $pins} {
    set kind scan_flop
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    set kind plain_flop
  } else {
    set kind logic
  }
  set ::scan_cell_kind($name) $kind
  return $kind
}

# Find an input pin, or the only one
proc input_iterm {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
      return $iterm
    }
  }
  return NULL
}

# Walk from a net back to its source through buffers and inverters
# With through_gates set the walk also passes clock gates, from GCLK to CLK.
# The result is {port NAME inversions}, {pin ITERM inversions} or {none NET 0}.
proc trace_source {net through_gates} {
  set inversions 0
  set seen {}
  while {$net ne "NULL" && [lsearch -exact $seen $net] < 0} {
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "buffer"} {
      set net [[input_iterm $inst ""] getNet]
    } elseif {$kind eq "inverter"} {
      incr inversions
      set net [[input_iterm $inst ""] getNet]
    } elseif {$kind eq "clock_gate" && $through_gates} {
      set net [[input_iterm $inst CLK] getNet]
    } else {
      return [list pin $driver $inversions]
    }
  }
  return [list none $net 0]
}

# List the loads of a net, looking through buffers and inverters
# Each load is {port BTERM} or {pin ITERM}.
proc trace_loads {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      lappend loads [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[cell_kind [$inst getMaster]] in {buffer inverter}} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend pending [$out getNet]
          }
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

# Collect the scan flops and stop on any plain flop
set flops {}
set plain {}
set placed_flops 0
foreach inst [$block getInsts] {
  set kind [cell_kind [$inst getMaster]]
  if {$kind eq "scan_flop"} {
    lappend flops $inst
    if {[$inst isPlaced]} {
      incr placed_flops
    }
  } elseif {$kind eq "plain_flop"} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $plain]} {
  error "scan: [llength $plain] flops have no scan input, such as [lrange $plain 0 3]"
}
if {[llength $flops] == 0} {
  error "scan: the design has no scan flops"
}
puts "scan: [llength $flops] scan flops, $placed_flops of them placed"
if {$placed_flops < [llength $flops]} {
  puts "scan: warning: [expr {[llength $flops] - $placed_flops}] flops are not placed, so their order follows their names"
}

# Check the scan enable and that nothing is stitched yet
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan: the design has no connected scan_en port"
}
set enable_net [$enable_port getNet]
set enable_added 0
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan: SI of [$inst getName] is already connected; the chains are stitched once, on an unstitched database"
  }
  set enable_pin [$inst findITerm SE]
  if {[$enable_pin getNet] eq "NULL"} {
    $enable_pin connect $enable_net
    incr enable_added
    continue
  }
  set source [trace_source [$enable_pin getNet] 0]
  if {[lindex $source 0] ne "port" || [lindex $source 1] ne "scan_en" || [lindex $source 2] % 2} {
    error "scan: SE of [$inst getName] is not driven by scan_en"
  }
}
puts "scan: SE of every flop follows scan_en ($enable_added connected here)"

# Find each flop's clock domain at its clock port
# A clock that reaches a flop inverted would make it sample on the falling
# edge, which a chain of rising-edge flops cannot hold without a lockup latch.
array unset domain_of
array unset domain_flops
foreach inst $flops {
  set source [trace_source [[$inst findITerm CLK] getNet] 1]
  if {[lindex $source 0] ne "port"} {
    error "scan: the clock of [$inst getName] does not come from a clock port"
  }
  if {([lindex $source 2] + [string match SDFL* [[$inst getMaster] getName]]) % 2} {
    error "scan: [$inst getName] samples on the falling edge of [lindex $source 1]"
  }
  set domain [lindex $source 1]
  set domain_of($inst) $domain
  lappend domain_flops($domain) $inst
}
foreach domain [lsort [array names domain_flops]] {
  puts "scan: clock domain $domain holds [llength $domain_flops($domain)] flops"
}

# Find the synchronizers
# A first stage is named as one, or samples an asynchronous port or a flop
# of another domain through buffers alone. Its second stage is the single
# flop that it feeds. The pair is kept together, first stage directly ahead
# of the second, and off both ends of its chain: at the start it would take
# the scan port as a second asynchronous input, and at the end the chain
# would end on a synchronizer.
array unset second_stage
array unset first_stage
array unset is_sync
foreach inst $flops {
  set first 0
  foreach pattern $scan_sync_names {
    if {[string match $pattern [$inst getName]]} {
      set first 1
    }
  }
  set source [trace_source [[$inst findITerm D] getNet] 0]
  if {[lindex $source 0] eq "port" && [lindex $source 1] in $scan_async_ports} {
    set first 1
  }
  if {[lindex $source 0] eq "pin"} {
    set driver [[lindex $source 1] getInst]
    if {[info exists domain_of($driver)] && $domain_of($driver) ne $domain_of($inst)} {
      set first 1
    }
  }
  if {!$first} {
    continue
  }
  set is_sync($inst) 1
  set loads [trace_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "pin"} {
    continue
  }
  set load [lindex $loads 0 1]
  set next [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [info exists domain_of($next)] \
      && $domain_of($next) eq $domain_of($inst) && ![info exists first_stage($next)]} {
    set second_stage($inst) $next
    set first_stage($next) $inst
    set is_sync($next) 1
  }
}
puts "scan: [expr {[array size is_sync] - [array size first_stage]}] synchronizer first stages, [array size second_stage] of them with a single second stage"

# Split each domain into chains and order them
# The flops of a domain are sorted by row, then cut into bands of equal
# count, one band for each chain. A chain runs along its band's rows in
# alternate directions, so each step goes to a neighbour. Locations are
# cell centers in database units.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array unset place
foreach inst $flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set place($inst) [list [expr {$y / $row_height}] $x $y]
}

set chains {}
set port_index $scan_port_offset
set listed {}
foreach entry $scan_chains {
  lassign [split $entry :] domain count
  lappend listed $domain
  if {![info exists domain_flops($domain)]} {
    error "scan: clock domain $domain has no flops"
  }
  set total [llength $domain_flops($domain)]
  if {$count < 1 || $total < 2 * $count} {
    error "scan: $total flops of $domain cannot fill $count chains"
  }
  set longest [expr {($total + $count - 1) / $count}]
  if {$longest > $scan_max_length} {
    error "scan: $count chains of $domain need $longest flops each, over the limit of $scan_max_length"
  }

  # Sort the units by row, then across the row
  # A synchronizer pair is one unit. The sorts are stable, so the name
  # breaks ties between flops at one place.
  set keyed {}
  foreach inst $domain_flops($domain) {
    if {[info exists first_stage($inst)]} {
      continue
    }
    set unit [list $inst]
    if {[info exists second_stage($inst)]} {
      lappend unit $second_stage($inst)
    }
    lassign $place($inst) row x
    lappend keyed [list $row $x [$inst getName] $unit]
  }
  set keyed [lsort -dictionary -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  # Cut the bands
  set bands {}
  set band {}
  set done 0
  foreach item $keyed {
    lappend band $item
    incr done [llength [lindex $item 3]]
    set target [expr {($total * ([llength $bands] + 1) + $count - 1) / $count}]
    if {$done >= $target && [llength $bands] < $count - 1} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band

  foreach band $bands {
    # Reverse every other row
    set order {}
    set row_units {}
    set current_row [lindex $band 0 0]
    set forward 1
    foreach item [concat $band [list [list end]]] {
      if {[lindex $item 0] ne $current_row} {
        if {!$forward} {
          set row_units [lreverse $row_units]
        }
        lappend order {*}$row_units
        set row_units {}
        set forward [expr {!$forward}]
        set current_row [lindex $item 0]
      }
      lappend row_units [lindex $item 3]
    }

    # Swap synchronizers away from both ends
    set last_position [expr {[llength $order] - 1}]
    foreach {end step} [list 0 1 $last_position -1] {
      set position $end
      while {$position >= 0 && $position <= $last_position && [info exists is_sync([lindex $order $position 0])]} {
        incr position $step
      }
      if {$position < 0 || $position > $last_position} {
        error "scan: a chain of $domain would hold only synchronizers"
      }
      set held [lindex $order $end]
      lset order $end [lindex $order $position]
      lset order $position $held
    }

    set chain {}
    foreach unit $order {
      lappend chain {*}$unit
    }
    if {[llength $chain] > $scan_max_length} {
      error "scan: a chain of $domain holds [llength $chain] flops, over the limit of $scan_max_length"
    }
    lappend chains [list $port_index $domain $chain]
    incr port_index
  }
}
foreach domain [array names domain_flops] {
  if {$domain ni $listed} {
    error "scan: clock domain $domain has [llength $domain_flops($domain)] flops but no chain in SCAN_CHAINS ($scan_chains)"
  }
}

# Free an output port from the constant that the RTL ties it to
# The port leaves its net. When that net then drives nothing, its tie cell
# and any buffers between are removed as well.
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [trace_source $net 0]
  if {[lindex $source 0] ne "pin" || [cell_kind [[[lindex $source 1] getInst] getMaster]] ne "tie"} {
    error "scan: [$bterm getName] is not tied to a constant, so the database may already be stitched"
  }
  $bterm disconnect
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads} {
      break
    }
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[cell_kind [$inst getMaster]] in {buffer inverter}} {
        set next [[input_iterm $inst ""] getNet]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
    set net $next
  }
  return $removed
}

# Find or make the nets that a chain joins
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$bterm getBlock] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "scan_[$inst getName]_QN"]
    $pin connect $net
  }
  return $net
}

# Stitch the chains
set report [open $scan_report w]
puts $report [format "%-6s %-9s %6s %8s  %s" chain domain flops wire_um "first_flop last_flop"]
set sync_lines {}
set um [expr {double([$block getDefUnits])}]
foreach chain $chains {
  lassign $chain index domain members
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: the design has no port scan_in\[$index\] or scan_out\[$index\]"
  }

  set previous [port_net $in_port]
  set wire 0
  set last_x ""
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    lassign $place($inst) row x y
    if {$last_x ne ""} {
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
    if {[info exists second_stage($inst)]} {
      lappend sync_lines [format "%-6d %8d  %s %s" $index $position [$inst getName] [$second_stage($inst) getName]]
    } elseif {[info exists is_sync($inst)] && ![info exists first_stage($inst)]} {
      lappend sync_lines [format "%-6d %8d  %s -" $index $position [$inst getName]]
    }
    incr position
  }

  set removed [release_port $out_port]
  $out_port connect $previous
  set first [lindex $members 0]
  set last [lindex $members end]
  puts [format "scan: chain scan_in\[%d\] -> scan_out\[%d\] on %s: %d flops, %.0f um, tie removed (%d cells)" \
    $index $index $domain [llength $members] [expr {$wire / $um}] $removed]
  puts $report [format "%-6d %-9s %6d %8.0f  %s %s" $index $domain [llength $members] \
    [expr {$wire / $um}] [$first getName] [$last getName]]
}
puts $report ""
puts $report [format "%-6s %8s  %s" chain position "first_stage second_stage"]
foreach line $sync_lines {
  puts $report $line
}
close $report
puts "scan: [llength $chains] chains stitched, report in $scan_report"

# Write the checkpoint
if {$out_odb ne ""} {
  write_db $out_odb
  puts "scan: wrote $out_odb"
}
