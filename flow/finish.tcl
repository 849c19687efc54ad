# Final database and parasitics

source flow/platform.tcl
set design $::env(DESIGN)
set result_dir $::env(RESULT_DIR)

read_db $result_dir/5_3_fill.odb

# Write the routed database, DEF and netlist
# These go out ahead of extraction, which drops the router's patches. The
# netlist leaves out the cells that have no logic (taps and fillers).
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $result_dir/6_final.v
puts "finish: wrote 6_final.odb, 6_final.def and 6_final.v without [llength $physical_cells] physical cell types"

# Extract parasitics with the kit's rules
# The kit has one rule set for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/6_final.spef
file delete $design.totCap
puts "finish: wrote $result_dir/6_final.spef"
