# Top level detailed routing

source flow/platform.tcl
source flow/top_common.tcl
set result_dir $::env(RESULT_DIR)

read_db $result_dir/5_1_grt.odb

# Route on the global routes' layers
# Signals stay on M2 to M7 and reach the cells' M1 pins from M2.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
detailed_route \
  -output_drc $result_dir/5_2_route_drc.rpt \
  -output_maze $result_dir/5_2_route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# Check antennas
# The kit's technology LEF gives no antenna rules, so this is a formality
# kept for the record.
check_antennas -report_file $result_dir/5_2_route_antennas.rpt

# Write the checkpoint
write_db $result_dir/5_2_route.odb
puts "route: wrote $result_dir/5_2_route.odb"
