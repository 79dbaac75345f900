# Timing view of one corner

set out $::env(BUILD)
set views $out/views
set corner $::env(CORNER)
set mode $::env(MODE)
file mkdir $views

# Read this corner alone
# With several corners in one session the fast view takes the slow clock-to-output, which would
# hide hold misses at the chip level.
define_corners $corner
set libraries [dict create \
  slow [concat $::env(CELL_SLOW_LIB) $::env(MACRO_SLOW_LIB)] \
  fast [concat $::env(CELL_FAST_LIB) $::env(MACRO_FAST_LIB)]]
foreach lib [dict get $libraries $corner] {
  read_liberty -corner $corner $lib
}
set_thread_count $::env(THREADS)

read_db $out/6_final.odb
set ::clock_tree_built 1
read_spef -corner $corner $out/6_final_$corner.spef
read_sdc constraints/$mode.sdc
read_spef -corner $corner $out/6_final_$corner.spef

# Report timing of this corner
puts "$mode mode, $corner corner, extracted"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format summary
report_checks -path_delay min -group_path_count 5 -format summary

# Write constraints as read
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/$::env(DESIGN)_$mode.sdc
}

# Write Liberty
# The ports' driving cells are taken off first, since the model would count the clock port's
# driver into every arc and the chip level adds its own.
if {$mode eq "func"} {
  set_drive 0 [all_inputs]
  write_timing_model -scene $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
    $views/$::env(DESIGN)_$corner.lib
}
