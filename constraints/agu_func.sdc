# Top level functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]

# Configuration ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold scan off
# Case analysis: scan_en is low whenever the core runs at speed, so the scan
# paths into every flop and the clock gates' test enables are not timed here.
set_case_analysis 0 [get_ports scan_en]

source constraints/agu_common.tcl

# Budget the scan ports
# The chains carry no functional data, but their ports still switch with
# the last flop of each chain, so they get 40% of their own clock's period
# each way, as the tile's ports do, rather than an exception. The last chain
# runs on ring_clk. The enable gets a delay as well, which counts only where
# a flow lifts the case analysis to buffer and time it.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
set ring_bit [expr {[llength [get_ports {scan_in[*]}]] - 1}]
for {set bit 0} {$bit < $ring_bit} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set ring_scan_in [get_ports "scan_in\[$ring_bit\]"]
set ring_scan_out [get_ports "scan_out\[$ring_bit\]"]
set_input_delay {*}$outside -max 377 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 377 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 4000 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 4000 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out
