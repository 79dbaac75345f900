# Clock tree

source flow/kit.tcl

set out $::env(BUILD)
set reports $out/reports

read_db $out/3_place.odb
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE)
read_sdc $::env(FLOW_SDC)

# Build the clock trees
source flow/clock_tree.tcl

# Legalize the tree
detailed_placement
check_placement -verbose

# Budget ports from the tree
# The SDC measures the mean register arrival once the tree is built, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Report the tree
report_clock_latency -clocks {sample_clk apb_clk} -scenes slow -digits 3 > $reports/4_cts_latency_slow.txt
report_clock_latency -clocks {sample_clk apb_clk} -scenes fast -digits 3 > $reports/4_cts_latency_fast.txt
report_clock_skew -digits 3
puts "before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

# Compare macro and register arrivals
# A macro's registers are those with a path into its inputs or out of its outputs. Late
# arrivals are those of the slow corner and early ones those of the fast corner.
set table [open $reports/4_cts_macro_clock.txt w]
puts $table [format "%-58s %8s %8s %8s %8s %8s %8s" macro "late" "regs" "ahead" "early" "regs" "ahead"]
foreach macro [get_cells -filter "is_memory"] {
  set clock_pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
  set starts [get_fanin -to [get_pins -of_objects $macro -filter "direction == input"] -startpoints_only -flat]
  set ends [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] -endpoints_only -flat]
  set registers [get_pins -of_objects [get_cells -of_objects [concat $starts $ends]] -filter "is_register_clock"]
  set figures {}
  foreach side {max min} {
    set macro_arrival [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin arrival_${side}_rise}]]
    set register_arrivals [lmap pin $registers {get_property $pin arrival_${side}_rise}]
    set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    lappend figures $macro_arrival $register_mean [expr {$register_mean - $macro_arrival}]
  }
  puts $table [format "%-58s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" [get_full_name $macro] {*}$figures]
}
close $table
puts "macro clocks against their registers, ns"
puts [exec cat $reports/4_cts_macro_clock.txt]

# Release the test pins
# Repair skips nets under case analysis, and scan shift paths are timed only with scan enabled,
# so test_mode and test_scan_en are left free from here on. The test enables then get buffered,
# and shift paths get their hold repair together with the functional ones.
unset_case_analysis [get_ports {test_mode test_scan_en}]

# Repair slew and capacitance with margin
# Global routes run longer than these estimates, and a weak driver on a long net then breaks
# the Liberty limits by far, so the limits get a fifth of margin here.
repair_design -slew_margin 20 -cap_margin 20

# Repair setup and hold at both corners
# Setup keeps 0.3 ns in hand for the longer wires of global routing. A small hold margin covers
# the difference between these estimates and extracted wires. Chains of rebuffer cells are taken
# out after the setup repair, and their nets repaired again without buffering.
source flow/eco_procs.tcl
repair_timing -setup -setup_margin 0.3 -max_passes 10
if {[remove_rebuffer_chains cts 3] > 0} {
  repair_timing -setup -setup_margin 0.3 -max_passes 10 -skip_buffering
}
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# Write checkpoint
write_db $out/4_cts.odb

# Report timing
estimate_parasitics -placement
puts "after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format summary > $reports/4_cts_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format summary > $reports/4_cts_hold_$corner.txt
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $reports/4_cts_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
puts "worst setup paths at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -format summary
puts "worst hold paths at the fast corner"
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary
report_design_area
