# Top level abstract views

source flow/platform.tcl
source flow/top_common.tcl
set design $::env(DESIGN)
set result_dir $::env(RESULT_DIR)
set view $::env(VIEW)

read_db $::env(DB_IN)

# Write the layout view
# Every layer that the unit uses is covered whole, so the chip reaches it
# only at its pins.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/$design.lef
  puts "abstract: wrote $result_dir/$design.lef"
  exit
}

# Load one corner only
# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the top.
read_kit_liberty [list $view]
read_macro_liberty [list $view]

# Read the constraints without the port drivers
# write_timing_model folds a driving cell into every arc from its port,
# which would count the chip's own driver twice. The drivers stay in the
# unit's SDC for its own runs.
rename set_driving_cell set_driving_cell_of_unit
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_unit set_driving_cell

# Set parasitics and clocks from the stage that was read
set_kit_rc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# Keep the source latency out of the arcs
set_clock_latency -source 0 [all_clocks]

# Write the timing view
set lib_file $result_dir/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $lib_file
puts "abstract: wrote $lib_file"
