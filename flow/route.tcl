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

# Give the macros' pins antenna diodes
# Wide nets are split first, so that no split parts a diode from its pin. The diodes then go in
# before global routing, beside each macro input and each gate that a macro drives (see
# flow/macro_diodes.tcl), and are legalized with the rest.
source flow/eco_procs.tcl
set ::clock_nets [lindex [clock_tree_parts] 0]
split_wide_nets
detailed_placement
protect_macro_pins $reports/5_1_grt_macro_diodes_placed.txt
global_connect
detailed_placement
check_placement -verbose

# Route globally
# Without -allow_congestion the router stops on any overflow that it cannot remove. Layers are
# assigned by resistance, so that long clock and critical nets take the upper layers. Left to
# congestion alone, the upper clock nets ran on Metal2 to Metal4 at 0.44 ohm/um, where wires of
# 300 fF took 0.2 ns each and made the register skew.
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose \
  -resistance_aware

# Repair antennas
# Diodes and the router's jumpers go in before the timing repairs, so that those see them. In the
# release-2.0 run a jumper added after the last repair took one net from about 730 to 1,100 um,
# its driver's slew to 3.1 ns, and the first extraction read setup 1.0 ns worse than the global
# routes.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# Repair on global routes
# Nets over the kit's fanout limit of 8 are split first, since repair_design leaves the MBIST pin
# buffers and some of its own buffers above it, and the ECO then had to split them on routed
# wires. The limits keep a fifth of margin, since extraction reads long nets with much coupling
# 20% to 40% above their global routes, and weak drivers of such nets missed slew and setup in
# the release-2.0 run. repair_design can leave a slew miss without changing a cell, as it left a
# buf_1 driving 500 um to the event queue's A_REN in trial t9, so the driver of each pin still
# over takes its next size, as in the ECO. Timing is repaired in two rounds and slew once more
# after them, so that cells which legalization moved are repaired on their new routes.
global_route -start_incremental
split_wide_nets
protect_macro_pins $reports/5_1_grt_macro_diodes_split.txt
global_connect
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/5_1_grt_congestion_split.rpt

set ::eco_modes {func}
foreach round {1 2 3} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  strengthen_drivers 5_1_grt_$round grt$round
  if {$round < 3} {
    repair_timing -setup -setup_margin 0.0 -max_passes 5
    if {[remove_rebuffer_chains grt$round 3] > 0} {
      repair_timing -setup -setup_margin 0.0 -max_passes 5 -skip_buffering
    }
    repair_timing -hold -hold_margin 0.03
  }
  global_route -start_incremental
  protect_macro_pins $reports/5_1_grt_macro_diodes_$round.txt
  global_connect
  detailed_placement
  global_route -end_incremental -resistance_aware -congestion_report_file $reports/5_1_grt_congestion_$round.rpt
}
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
# Detailed routing takes most of the run, so it starts only when timing is nearly met. The worst
# endpoint reads better on global routes than extracted, by 0.14 ns on release 1.1's routes and
# by 0.81 ns on release 2.0's with the late jumper, while the bulk of near-critical endpoints
# reads 0.2 to 0.3 ns better extracted. A single net that global routing detours can still read
# 0.2 ns late, and the first ECO round closes that on its extracted wire, which sets the bar.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < -0.3 || $hold_slack < -0.1} {
  write_db $out/5_1_grt_failed.odb
  error "route: timing is open on global routes (setup $setup_slack ns, hold $hold_slack ns)"
}

# Report the macro diodes
if {[protect_macro_pins $reports/5_1_grt_macro_diodes.txt 0] > 0} {
  puts "route: macro pins or driven gates without a diode, see reports/5_1_grt_macro_diodes.txt"
}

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
