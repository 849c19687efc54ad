# Top level port budgets, crossings and margins

# Clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Model the neighbours' drivers and loads
# Each input is driven by a register or repeater of the neighbouring block
# at the edge, modelled as a BUFx4. The clocks come from a chip-level tree
# leaf, modelled as a BUFx8, the strongest drive that the limits accept.
# Each output drives one register input of the neighbour (about 1 fF) and
# up to 20 um of M4 or M5 (about 3.5 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_load 4.5 [all_outputs]

# Apply on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs further
# The kit gives the SRAMs a single timing view, which is used unchanged at
# every corner, so their arcs get 10% either way.
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

# Budget the streams against the core clock's mean arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set proj_in [get_ports {proj_valid proj_query proj_last proj_data[*]}]
set_input_delay {*}$outside -max 425 $proj_in
set_input_delay {*}$outside -min 0 $proj_in
set_output_delay {*}$outside -max 425 [get_ports proj_ready]
set_output_delay {*}$outside -min 0 [get_ports proj_ready]

set cache_rd_in [get_ports {cache_rd_valid cache_rd_last cache_rd_data[*] cache_rd_scale[*]}]
set_input_delay {*}$outside -max 470 $cache_rd_in
set_input_delay {*}$outside -min 0 $cache_rd_in
set_output_delay {*}$outside -max 470 [get_ports cache_rd_ready]
set_output_delay {*}$outside -min 0 [get_ports cache_rd_ready]

set cache_wr_out [get_ports {cache_wr_valid cache_wr_last cache_wr_data[*] cache_wr_scale[*]}]
set_output_delay {*}$outside -max 470 $cache_wr_out
set_output_delay {*}$outside -min 0 $cache_wr_out
set_input_delay {*}$outside -max 470 [get_ports cache_wr_ready]
set_input_delay {*}$outside -min 0 [get_ports cache_wr_ready]

set score_out [get_ports {score_valid score_last score_data[*]}]
set_output_delay {*}$outside -max 380 $score_out
set_output_delay {*}$outside -min 0 $score_out
set_input_delay {*}$outside -max 380 [get_ports score_ready]
set_input_delay {*}$outside -min 0 [get_ports score_ready]

# Budget the ring ports against the ring clock's mean arrival
set ring_outside [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_shift ring_din ring_update}]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_dout]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_dout]

# Bound the asynchronous resets
# Each reset enters through its own two-flop synchronizer and no other
# load. It is referred to its own clock only so that the timer follows the
# path, and a bound a little under one period of that clock keeps the first
# synchronizer flop near the pin.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# Bound rst_n to its synchronizer, asynchronous to clk
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]

# Skip hold on rst_n, which is asynchronous
set_false_path -hold -from [get_ports rst_n]

# Bound ring_rst_n to its synchronizer, asynchronous to ring_clk
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]

# Skip hold on ring_rst_n, which is asynchronous
set_false_path -hold -from [get_ports ring_rst_n]

# Bound the crossings between clk and ring_clk
# The clocks are asynchronous. Every register-to-register path between
# them is a request or an acknowledge into a two-flop synchronizer, or data
# that is held stable while the request is up. The data must settle before
# the synchronized request can be seen, two edges of the capturing clock
# later, so each crossing is held to one core period without clock
# latency. Hold between the domains has no meaning and is not checked.
# Ports stay out of these exceptions: scan_en, for one, reaches the ring
# chain's flops in shift mode and is timed there like any input.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]

# Bound the core-to-ring crossings to one core period
set_max_delay 943 -ignore_clock_latency -from $core_registers -to $ring_registers

# Bound the ring-to-core crossings to one core period
set_max_delay 943 -ignore_clock_latency -from $ring_registers -to $core_registers

# Skip hold from the core to the ring, which are asynchronous
set_false_path -hold -from $core_registers -to $ring_registers

# Skip hold from the ring to the core, which are asynchronous
set_false_path -hold -from $ring_registers -to $core_registers
