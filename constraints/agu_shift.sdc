# Top level scan shift mode

# Scan clocks at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Leave scan_en free
# No case analysis here: with scan_en held at 1 the clock gates' test enable
# would pass no rising edge in the timer, and every register behind a gate
# would go untimed. Left free, scan_en is timed as an input and the mode
# covers the shift paths, the capture paths at the scan clock, and the
# enable's own transitions.

source constraints/agu_common.tcl

# Budget the scan ports at 40% of the shift period each way
# The last chain runs on ring_clk, every other chain and the enable on clk.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
set ring_bit [expr {[llength [get_ports {scan_in[*]}]] - 1}]
for {set bit 0} {$bit < $ring_bit} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set ring_scan_in [get_ports "scan_in\[$ring_bit\]"]
set ring_scan_out [get_ports "scan_out\[$ring_bit\]"]
set_input_delay {*}$outside -max 4000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 4000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 4000 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 4000 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out
