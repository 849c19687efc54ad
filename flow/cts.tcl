# Clock tree

source flow/platform.tcl
source flow/reports.tcl
set result_dir $::env(RESULT_DIR)
set sdc $::env(SDC)
set shift_sdc $::env(SHIFT_SDC)

read_db $result_dir/4_2_scan.odb
read_kit_liberty {slow fast}
read_sdc $sdc

# Set parasitics, layers and cells
# The tree is estimated on M5, the upper of its two layers, at about
# 19 ohm/um against the platform's 51.
set_kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_dont_use $dont_use_cells

# Build the tree
# LVT buffers only, the flavor of the flops. The root and the trunk get the
# strong sizes, and the leaves are clustered close so that every clock pin
# sees a sharp edge at the slow corner. Dummy loads are left out: with two
# corners loaded the builder picks them from the fast library, which has no
# layout view in the session, and stops (CTS-0118).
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

# Legalize the tree's buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Read the constraints again against the built tree
# The port budgets now count from the registers' mean clock arrival.
# scan_en stays under the functional mode's case analysis, as in sign-off:
# the scan inputs' hold checks are timed all the same, and the enable's own
# paths, which the shift mode times at 10 ns, do not steer repair.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_corner_slack "cts before repair"

# Repair setup, then hold at both corners
# Hold keeps 10 ps in hand: flat timing at the top reads hold inside a
# tile a few ps worse than the tile alone. Most hold repair is on the scan
# inputs, where 15 ps took 1,500 more buffers than 10 ps.
set setup_margin 5
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Repair hold in shift mode
# Only this mode times scan_en, whose paths to the flops' SE pins and the
# clock gates' test enables start 20 ps after the mean clock edge. The
# functional constraints are read back afterwards.
read_sdc $shift_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_corner_slack "cts shift before repair"
repair_timing -hold -hold_margin $hold_margin -verbose
report_corner_slack "cts shift after repair"
read_sdc $sdc
set_propagated_clock [all_clocks]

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

# Measure the slew at every pin of the clock network
# Sign-off allows 60 ps at the typical corner. The tree is built to meet that
# at the slow corner, which these figures show.
report_clock_slew "slow and fast" 60

# Connect the new cells' supplies
global_connect

# Write the checkpoint
write_db $result_dir/4_3_cts.odb
puts "cts: wrote $result_dir/4_3_cts.odb"
