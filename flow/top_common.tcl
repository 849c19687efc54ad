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
