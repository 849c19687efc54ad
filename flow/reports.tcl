# Stage reports

# Report the worst slew over every pin of the clock network
# The network is every pin that the timer marks as clock: the port, the
# tree's buffers, the clock gates and each register's clock pin. With one
# corner loaded the figure is that corner's, with several it is the worst.
# Returns the worst slew in ps.
proc report_clock_slew {label limit} {
  set worst 0.0
  set worst_pin ""
  set pins 0
  set over 0
  foreach pin [get_pins -of_objects [get_cells *]] {
    if {![sta::is_clock $pin]} {
      continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock slew %s: worst %.1f ps at %s, %d of %d clock pins over %.0f ps" \
    $label $worst $worst_pin $over $pins $limit]
  return $worst
}

# Report worst slack and total negative slack at each loaded corner
proc report_corner_slack {label} {
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      set scene_object [sta::find_scene $scene]
      set worst [expr {1e12 * [sta::worst_slack_scene $scene_object $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene_object $side]}]
      lappend figures $worst $total
    }
    puts [format "slack %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $label $scene {*}$figures]
  }
}
