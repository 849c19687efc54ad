# Synthesis to ASAP7 cells

yosys -import
source flow/platform.tcl

set design $::env(DESIGN)
set result_dir $::env(RESULT_DIR)
set period $::env(CLOCK_PERIOD)
set keep_size $::env(SYNTH_KEEP_SIZE)
set rtl_dirs $::env(RTL_DIRS)

# Collect the slow-corner views of the synthesis flavors
set liberty_files {}
foreach vt $vt_synth {
  lappend liberty_files {*}[kit_liberty $vt slow]
}
set liberty_args {}
foreach lib $liberty_files {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell [concat $dont_use_cells $synth_dont_use_cells] {
  lappend dont_use_args -dont_use $cell
}
set flop_vt [lindex $vt_synth 0]
set flop_liberty [lindex [kit_liberty $flop_vt slow] end]

# Read every flavor's cells as black boxes for the RTL's own instances
foreach vt $vt_all {
  read_liberty -overwrite -setattr liberty_cell -lib {*}[kit_liberty $vt slow]
}

# Elaborate the RTL, finding each module in its own file
set search_args {}
foreach dir $rtl_dirs {
  lappend search_args -y $dir
}
read_slang --std 1364-2005 --top $design --keep-hierarchy --ignore-assertions --threads $::env(THREADS) {*}$search_args [lindex $rtl_dirs 0]/$design.v
setattr -unset init
hierarchy -check -top $design

# List the source files for make
set sources {}
foreach module [tee -q -s result.string select -list-mod =A:src] {
  foreach location [split [rtlil::get_attr -mod -string $module src] "|"] {
    lappend sources [lindex [split $location ":"] 0]
  }
}
set listing [open $result_dir/1_synth.sources w]
puts $listing [join [lsort -unique $sources] "\n"]
close $listing
puts "synth: [llength [lsort -unique $sources]] source files"

# Keep modules above the size threshold apart, flatten the rest
# Each kept module is mapped on its own, so ABC cannot merge logic across
# the array's rows into long shared nets. The tile keeps every module.
yosys proc
opt_clean
keep_hierarchy -min_cost $keep_size
synth -top $design -flatten -booth -run :fine -extra-map +/choices/kogge-stone.v

# Finish generic synthesis
synth -top $design -flatten -booth -noabc -run fine: -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Name each register after the wire it drives
yosys rename -wire
opt -purge

# Map flops to the first flavor
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

# Map logic for delay
# ABC sees no wires, clock-to-output, setup or uncertainty, so it is given
# 60% of the period. At the full period it left the tile's worst path with
# about 7 ps of slack before placement, against about 100 ps at 60%.
set delay_target [expr {0.6 * $period}]
set constraints [open $result_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_[set vt_tag($flop_vt)]"
puts $constraints "set_load 3.9"
close $constraints
abc -D $delay_target -constr $result_dir/abc.constr {*}$liberty_args {*}$dont_use_args

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_[set vt_tag($flop_vt)] A Y
opt_clean -purge

# Report and check
tee -o $result_dir/1_synth_check.txt check -mapped
set stat_args {}
foreach vt $vt_all {
  foreach lib [kit_liberty $vt slow] {
    lappend stat_args -liberty $lib
  }
}
tee -o $result_dir/1_synth_stat.txt stat -top $design {*}$stat_args
check -assert -mapped

# Write the netlist
write_verilog -noexpr -noattr -nohex -nodec $result_dir/1_synth.v
puts "synth: wrote $result_dir/1_synth.v"
