# Tile functional mode

# Core clock
set period 943
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan off
# Case analysis: scan_en is low whenever the core runs at speed, so the scan
# paths into every flop and the clock gates' test enables are not timed here.
set_case_analysis 0 [get_ports scan_en]

source constraints/agu_tile_common.tcl
