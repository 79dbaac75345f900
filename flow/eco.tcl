# Timing ECO

source flow/kit.tcl

set out $::env(BUILD)
set reports $out/reports

read_db $out/5_route.odb
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE)

# Read extracted parasitics
# The SPEF is read again after the SDC, since port loads set after it are timed wrongly until then.
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_route_$corner.spef
}
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_route_$corner.spef
}

# Release the test pins
# As in the clock tree stage, the checks and repairs cover the test enables and the shift paths.
unset_case_analysis [get_ports {test_mode test_scan_en}]

# Split wide nets
# A net may drive at most 8 loads. A buffer that drives more, such as a BIST data buffer that
# reaches all data pins of one macro, gets copies on the same input, each at the centre of up to
# 8 of the loads taken in order of position.
proc split_wide_nets {} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set index $group
      while {[$block findInst [$buffer getName]_split_$index] ne "NULL"} {
        incr index
      }
      set name [$buffer getName]_split_$index
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $output
      set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach member $members {
        [lindex $member 2] disconnect
        [lindex $member 2] connect $output
      }
    }
    puts "eco: [$net getName] drove [llength $loads] loads, split over $groups buffers"
    incr split
  }
  return $split
}

# Repair in rounds
# Each round reads the extracted wires of the layout before it, repairs what is left and routes
# the changes. Wires that a round routes anew are extracted in a separate process, since
# extraction in this session would drop the router's patches. Two rounds at most are taken.
set block [ord::get_db_block]
set round 0
while {1} {
  incr round
  set label [expr {$round == 1 ? "5_route" : "6_eco_[expr {$round - 1}]"}]

  # Find what is left
  puts "round $round, extracted"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  report_tns -min -digits 3
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format summary > $reports/${label}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format summary > $reports/${label}_hold_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${label}_electrical.txt
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts [format "setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violations" \
    $setup_slack $hold_slack $electrical]

  if {($setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0) || $round > 2} {
    break
  }

  # Record cells and their pins
  # A net is routed again only where a pin on it changed, moved or was resized.
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    return [lsort $pins]
  }

  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # Repair on the routed design
  remove_fillers
  global_route -start_incremental
  split_wide_nets

  if {$electrical > 0} {
    repair_design -slew_margin 20 -cap_margin 20
  }
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning -max_passes 5
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin 0.02
  }

  # Place new and resized cells
  # Every other cell is locked, so that only the changed cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Remove wires of changed nets
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "nets routed again: $changed"

  # Route the changes
  global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
  detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 40 -verbose 1

  # Repair antennas of the new routes
  # The repair takes a single pass on detailed routes, and its diodes are routed in.
  utl::teeStringBegin
  check_antennas -report_file $reports/6_eco_antenna.txt
  set antenna_text [utl::teeStringEnd]
  if {[regexp {Found (\d+) net violations} $antenna_text -> antenna_nets] && $antenna_nets > 0} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 40 -verbose 1
    check_antennas -report_file $reports/6_eco_antenna.txt
  }

  # Place fill again
  set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill
  global_connect
  check_placement -verbose

  # Extract the repaired layout
  write_db $out/6_eco_$round.odb
  exec env STAGE=6_eco_$round openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl \
    >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $out/6_eco_${round}_$corner.spef
  }
}

# Report macro output loads
source flow/macro_loads.tcl
report_macro_loads $reports/6_final_macro_loads.txt

# Write final database
# The database and DEF are written before any extraction, which would drop the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
report_design_area
