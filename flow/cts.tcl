# Clock tree

source flow/kit.tcl

set out $::env(BUILD)
set reports $out/reports

read_db $out/3_place.odb
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE)
read_sdc $::env(FLOW_SDC)

# Take the macro clock pins off the tree
# The macros get a branch of their own after the register tree is built, so that their clocks
# arrive ahead of the registers that face them.
set block [ord::get_db_block]
set clock_net [[$block findBTerm sample_clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "macro clock pins taken off sample_clk: [llength $macro_pins]"

# Build the register trees
# The kit's Liberty limits every net to a fanout of 8, clock nets too, so leaf clusters hold
# at most 8 sinks.
set buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
  -distance_between_buffers 200 -repair_clock_nets

# Split wide clock nets
# The tree builder can leave a root net with more than 8 loads. Its loads are taken in order
# of position, and each group of up to 8 gets a buffer of its own at the group's centre.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set clock_nets [lsearch -all -inline -exact -index 0 [lmap net [$block getNets] {list [$net getSigType] $net}] CLOCK]
foreach net [lmap item $clock_nets {lindex $item 1}] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name [$net getName]_split_$group
    set inst [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach member $members {
      [lindex $member 2] connect $output
    }
  }
  puts "clock net [$net getName]: [llength $loads] loads split over $groups buffers"
}

# Build the macro branch
# Each macro gets a buffer beside its clock pins, and the buffers of each lane share one driver.
# The branch hangs on the port net beside the register tree's root, so its three stages clock
# the macros well ahead of the registers, which sit many stages down the register tree.
set dbu [$block getDbUnitsPerMicron]

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

set port_box [[lindex [[$block findBTerm sample_clk] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set macro_net [clock_buffer sample_clk_macro sg13g2_buf_16 $clock_net [$port_box xMax] $port_y]

# Group the macros by lane
# Lane A lies above the port and lane B below it.
set lanes {}
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set lane [expr {([$box yMin] + [$box yMax]) / 2 > $port_y ? "a" : "b"}]
  dict lappend lanes $lane $inst $iterm
}

# Place one buffer per macro and one per lane
# A macro's buffer sits just outside the halo on the pin edge.
set halo_gap [expr {round(($::env(MACRO_HALO) + 2) * $dbu)}]
foreach lane [dict keys $lanes] {
  set pins_by_macro {}
  foreach {inst iterm} [dict get $lanes $lane] {
    dict lappend pins_by_macro $inst $iterm
  }
  set centres {}
  foreach inst [dict keys $pins_by_macro] {
    set x 0
    set y 0
    foreach iterm [dict get $pins_by_macro $inst] {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength [dict get $pins_by_macro $inst]]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set macro_box [$inst getBBox]
    if {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set y [expr {[$macro_box yMin] - $halo_gap}]
    } else {
      set y [expr {[$macro_box yMax] + $halo_gap}]
    }
    lappend centres [list $inst $x $y]
  }
  set lane_x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
  set lane_y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 2}]] / [llength $centres]}]
  set lane_net [clock_buffer sample_clk_macro_lane_$lane sg13g2_buf_16 $macro_net $lane_x $lane_y]
  set index 0
  foreach centre $centres {
    lassign $centre inst x y
    set leaf [clock_buffer sample_clk_macro_lane_${lane}_$index sg13g2_buf_8 $lane_net $x $y]
    foreach iterm [dict get $pins_by_macro $inst] {
      $iterm connect $leaf
    }
    puts [format "macro %s on sample_clk_macro_lane_%s_%d, %d clock pins" [$inst getName] $lane $index \
      [llength [dict get $pins_by_macro $inst]]]
    incr index
  }
}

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
# the difference between these estimates and extracted wires.
repair_timing -setup -setup_margin 0.3 -max_passes 10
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
