# Global routing

source flow/platform.tcl
source flow/reports.tcl
set result_dir $::env(RESULT_DIR)
set sdc $::env(SDC)
set shift_sdc $::env(SHIFT_SDC)

read_db $result_dir/4_3_cts.odb
read_kit_liberty {slow fast}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Set layers, parasitics and cells
set_kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_dont_use $dont_use_cells

# Keep a quarter of every layer's capacity in hand
# The detailed router needs the room for pin access on the dense rows.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

# Route
# The congestion report is kept for reading before detailed routing.
pin_access
global_route -congestion_report_file $result_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# Read the constraints again on the routed estimates
# The port budgets take as reference the register whose clock arrives
# closest to the mean when the constraints are read. Read above, before
# any parasitics, the reference is chosen on wires of no length. On the
# tile of clean run signoff_02 reading them again here moved hold before
# repair from +11.4 to +14.9 ps at SS and from +5.7 to +7.2 ps at FF, and
# left the figures after repair as they were (run top_eco_03); at the top
# the early reference stood 13 ps before the mean.
read_sdc $sdc
set_propagated_clock [all_clocks]
report_corner_slack "global route before repair"

# Repair slew, capacitance and fanout on the routed estimates
set_placement_padding -global -left 0 -right 0
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $result_dir/5_1_congestion_design.rpt

# Repair setup, then hold at both corners
# Setup keeps the tree stage's margin. Hold takes 15 ps: detailed routing
# took about 4.5 ps from the 10 ps asked here (run tile_route_02 ended at
# +5.5 ps at FF), and flat timing reads hold inside the tile 4 to 6 ps
# worse than the tile alone, so the tile must end with at least 6 ps.
set setup_margin 5
set hold_margin 15
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Repair hold in shift mode, then return to the functional constraints
read_sdc $shift_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin -verbose
report_corner_slack "global route shift after repair"
read_sdc $sdc
set_propagated_clock [all_clocks]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $result_dir/5_1_congestion_timing.rpt
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_design_area
report_clock_skew -setup
report_clock_skew -hold
report_corner_slack "global route after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_slew "slow and fast" 60

# Connect the new cells' supplies
global_connect

# Write the checkpoint
write_db $result_dir/5_1_grt.odb
puts "global route: wrote $result_dir/5_1_grt.odb"
