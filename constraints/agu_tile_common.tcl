# Tile port budgets and margins

# Model the top's repeaters and loads
# Every data input is driven by a repeater register or buffer that the top
# places beside the tile's inner edge, and the clock pin by a buffer of the
# top's tree. Both are modeled as BUFx4. Each output crosses the channel
# (about 20 um of M4, 4 fF) to one input of a top register or buffer (1 fF),
# with margin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# Apply on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Budget the ports against the tile's mean clock arrival
# Each input comes from a top register beside the tile, whose clock-to-output,
# one repeater and the channel must fit in 40% of the period. Each output
# leaves a tile flop and must reach its pin by 60% of the period, which leaves
# 40% for the channel and the top's capturing register. The earliest input
# arrives after the fast corner's clock-to-output of the launching flop (about
# 20 ps), and outputs need only change after the mean clock edge to meet the
# capturing flop's hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_share 0.40
set output_share 0.40
set input_min 20
set output_min 0

set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {$input_share * $period}] $data_inputs
set_input_delay {*}$outside -min $input_min $data_inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] [all_outputs]
set_output_delay {*}$outside -min $output_min [all_outputs]
