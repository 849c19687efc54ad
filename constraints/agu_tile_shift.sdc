# Tile scan shift mode

# Scan clock at 100 MHz
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Leave scan_en free
# No case analysis here: with scan_en held at 1 the clock gates' test enable
# would pass no rising edge in the timer, and every register behind a gate
# would go untimed. Left free, scan_en is timed as an input and the mode
# covers the shift paths, the capture paths at the scan clock, and the
# enable's own transitions.

source constraints/agu_tile_common.tcl
