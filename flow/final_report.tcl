# Final timing report

source flow/platform.tcl
source flow/reports.tcl
set result_dir $::env(RESULT_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set report $result_dir/6_report_${mode}_$corner.rpt

# Load one corner, the macros' views and the extracted parasitics
read_db $result_dir/6_final.odb
read_kit_liberty [list $corner]
set macro_libs MACRO_LIBS_[string toupper $corner]
if {[info exists ::env($macro_libs)]} {
  foreach lib $::env($macro_libs) {
    read_liberty -corner $corner $lib
  }
}
read_spef $result_dir/6_final.spef

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report slack, the tree and the electrical limits
report_corner_slack "final $mode"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_clock_slew "final $mode $corner" 60
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay max -from [all_inputs -no_clocks] -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -clock_gating_setup -clock_gating_hold -violators >> $report
puts "report: wrote $report"

# Write the mode's constraints as read, for hand-off
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp $::env(SDC_OUT)
  puts "report: wrote $::env(SDC_OUT)"
}
