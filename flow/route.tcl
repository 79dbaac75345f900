# Routing

source flow/kit.tcl

set out $::env(BUILD)
set reports $out/reports

read_db $out/4_cts.odb
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Release the test pins
# As in the clock tree stage, repair and timing cover the test enables and the shift paths.
unset_case_analysis [get_ports {test_mode test_scan_en}]

# Set routing layers
# TopMetal2 is left to the power grid.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Reserve routing room
# Metal2 and Metal3 carry most of the pin access, so global routing leaves them more room
# than the layers above, which keeps detailed routing short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.3

# Route globally
# Without -allow_congestion the router stops on any overflow that it cannot remove. Layers are
# assigned by resistance, so that long clock and critical nets take the upper layers. Left to
# congestion alone, the upper clock nets ran on Metal2 to Metal4 at 0.44 ohm/um, where wires of
# 300 fF took 0.2 ns each and made the register skew.
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose \
  -resistance_aware

# Repair on global routes
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -max_passes 5
repair_timing -hold -hold_margin 0.03
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/5_1_grt_congestion_timing.rpt
check_placement -verbose

# Report timing on global routes
# The parasitics of the global routes go to a file of their own, on which the clock tree is
# judged after this stage.
estimate_parasitics -global_routing -spef_file $out/5_1_grt.spef
puts "on global routes"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.txt
source flow/macro_loads.tcl
report_macro_loads $reports/5_1_grt_macro_loads.txt
puts "worst setup paths at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -format summary
puts "worst hold paths at the fast corner"
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary

# Stop on open timing
# Detailed routing takes most of the run, so it starts only when timing is nearly met. Global
# routes read setup about half a nanosecond worse than extracted wires, which sets the bar.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < -0.5 || $hold_slack < -0.1} {
  write_db $out/5_1_grt_failed.odb
  error "route: timing is open on global routes (setup $setup_slack ns, hold $hold_slack ns)"
}

# Repair antennas
# Diodes go in with a ratio margin, since detailed routes run longer than global ones.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# Place fill
# Decap cells break M1.b in the kit's rules, so only plain fill cells are used.
set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill
global_connect
check_placement -verbose

write_db $out/5_1_grt.odb

# Route in detail
# The router stops after a fixed number of passes, so a run that does not converge ends with
# its markers in the report.
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 40 -verbose 1
write_db $out/5_2_route.odb

# Repair antennas left by the router
# On detailed routes the repair takes a single pass.
utl::teeStringBegin
check_antennas -report_file $reports/5_2_route_antenna.txt
set antenna_text [utl::teeStringEnd]
if {[regexp {Found (\d+) net violations} $antenna_text -> antenna_nets] && $antenna_nets > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement $fill
  global_connect
  detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 40 -verbose 1
  check_antennas -report_file $reports/5_2_route_antenna.txt
}

# Write checkpoint
# The database and DEF are written before any extraction, which would drop the router's patches.
write_db $out/5_route.odb
write_def $out/5_route.def

# Count markers
set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $reports/5_2_route_drc.rpt]]]
}
puts "router markers: $markers"
report_design_area
