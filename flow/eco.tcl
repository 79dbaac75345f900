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

# Keep the clock trees
# The ECO leaves the built trees alone. Their buffers, gates and nets are dont-touch for the
# repairs, and the cells are fixed for legalization. The detailed router's repair passes may
# still rip up and route again any wire near a changed net, clock nets included, with the same
# rule as before. Every round reports which clock nets it routed again and stops on a clock net
# left without wire, and sign-off's routing check on the ECO's result proves them connected.
proc clock_tree_parts {} {
  set block [ord::get_db_block]
  set nets {}
  set insts {}
  set pending [lmap port {sample_clk apb_clk} {[$block findBTerm $port] getNet}]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[string match sg13g2_buf_* $master]} {
        set output [$inst findITerm X]
      } elseif {[regexp {lgcp} $master]} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "" && [$output getNet] ne "NULL"} {
        dict set insts [$inst getName] $inst
        lappend pending [$output getNet]
      }
    }
  }
  return [list $nets $insts]
}

proc clock_wires {nets} {
  set signature {}
  dict for {name net} $nets {
    set wire [$net getWire]
    dict set signature $name [expr {$wire eq "NULL" ? "none" : "[$wire count] [$wire length]"}]
  }
  return $signature
}

proc check_clock_wires {nets reference} {
  set changed {}
  dict for {name wires} [clock_wires $nets] {
    if {$wires eq "none"} {
      error "eco: clock net $name has no wire after the detailed route"
    }
    if {$wires ne [dict get $reference $name]} {
      lappend changed $name
    }
  }
  puts "eco: the detailed route routed [llength $changed] clock nets again: [lrange $changed 0 9]"
}

lassign [clock_tree_parts] clock_nets clock_insts
dict for {name net} $clock_nets {
  $net setDoNotTouch 1
}
dict for {name inst} $clock_insts {
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
}
set clock_reference [clock_wires $clock_nets]
puts "eco: [dict size $clock_insts] clock cells and [dict size $clock_nets] clock nets kept"

# Split wide nets
# A net may drive at most 8 loads. A buffer that drives more, such as a BIST data buffer that
# reaches all data pins of one macro, gets copies on the same input, each at the centre of up to
# 8 of the loads taken in order of position.
proc split_wide_nets {} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $::clock_nets [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    set kept 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getInst] isDoNotTouch]} {
        incr kept
      } else {
        lappend loads [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm]
      }
    }
    if {[llength $loads] + $kept <= 8} {
      continue
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
    set first [expr {max(0, 8 - $kept)}]
    set rest [lrange $loads $first end]
    set groups [expr {int(ceil([llength $rest] / 8.0)) + 1}]
    set size [expr {int(ceil([llength $rest] / double($groups - 1)))}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $rest [expr {($group - 1) * $size}] [expr {$group * $size - 1}]]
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

# Read the router's and the antenna checker's counts
proc check_router_markers {report} {
  if {![file exists $report]} {
    return
  }
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report]]]
  if {$markers > 0} {
    error "eco: the detailed route left $markers markers, see $report"
  }
}

proc antenna_nets {report} {
  utl::teeStringBegin
  check_antennas -report_file $report
  set text [utl::teeStringEnd]
  if {[regexp {Found (\d+) net violations} $text -> nets]} {
    return $nets
  }
  if {![file exists $report]} {
    error "eco: check_antennas printed no count and wrote no report"
  }
  return [llength [regexp -all -inline -line {^Net:} [exec cat $report]]]
}

# Repair in rounds
# Each round reads the extracted wires of the layout before it, repairs what is left and routes
# the changes. Wires that a round routes anew are extracted in a separate process, since
# extraction in this session would drop the router's patches. Each round ends with its antenna
# repair, so the next round measures the diodes' load too. Three rounds at most are taken.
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

  if {($setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0) || $round > 3} {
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
  check_clock_wires $clock_nets $clock_reference
  check_router_markers $reports/6_eco_drc.rpt

  # Repair antennas of the new routes
  # Each pass puts diodes on the nets still over and routes them in. The ECO stops if a net is
  # still over after three passes, so no antenna miss reaches sign-off.
  set pass 0
  while {[antenna_nets $reports/6_eco_antenna.txt] > 0} {
    if {[incr pass] > 3} {
      error "eco: antenna violations remain after three repairs, see $reports/6_eco_antenna.txt"
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 40 -verbose 1
    check_clock_wires $clock_nets $clock_reference
    check_router_markers $reports/6_eco_drc.rpt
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
