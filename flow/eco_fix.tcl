# Final fixes on the routed database

source flow/kit.tcl

set out $::env(BUILD)
set reports $out/reports

read_db $out/6_final.odb
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE)

# Read the shift constraints
# The ECO repairs in the functional constraints with the test pins free, which give the scan
# inputs no input delay. Shift mode holds the scan inputs to the tester clock, and a scan input
# that reaches the first flop of its chain ahead of that flop's late clock misses hold at the
# fast corner. The electrical limits hold in every mode, so one session in shift covers both.
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final_$corner.spef
}
read_sdc constraints/shift.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final_$corner.spef
}

# Keep the clock trees
# Clock nets carry the CLOCK type from the tree builder. Their drivers and the clock gates stay
# as built, fixed in place.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    [$driver getInst] setDoNotTouch 1
    [$driver getInst] setPlacementStatus FIRM
  }
}
foreach inst [$block getInsts] {
  if {[regexp {lgcp} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  }
}

# Find what is left
proc measure {label} {
  global reports
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_fix_${label}_electrical.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format summary > $reports/6_fix_${label}_hold_fast.txt
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts [format "fix: %s, shift hold %.3f ns, %d slew, capacitance or fanout violations" $label $hold $electrical]
  return [list $hold $electrical]
}
lassign [measure before] hold electrical
if {$hold >= 0 && $electrical == 0} {
  puts "fix: nothing to repair"
  write_db $out/6_fix.odb
  write_def $out/6_fix.def
  exit
}

# Record the pins of every net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Upsize the drivers of slew and capacitance misses
# repair_design on the ECO's result counted these nets as repaired without changing a cell, so
# each driver takes the next larger size of its own cell.
proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> base size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */${base}*] {
    set name [get_name $cell]
    if {[regexp "^${base}(\\d+)\$" $name -> other] && $other > $size \
        && [lsearch $::env(DONT_USE) $name] < 0 && ($best eq "" || $other < [lindex $best 1])} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}

# Names from reports carry brackets, which get_pins reads as patterns unless escaped.
proc find_pin {name} {
  set slash [string last / $name]
  set inst [string map {[ {\[} ] {\]}} [string range $name 0 [expr {$slash - 1}]]]
  set port [string range $name [expr {$slash + 1}] end]
  foreach pattern [list $inst/$port $inst/[string map {[ {\[} ] {\]}} $port]] {
    set pin [get_pins -quiet $pattern]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

remove_fillers
global_route -start_incremental
set drivers {}
foreach line [split [exec cat $reports/6_fix_before_electrical.txt] "\n"] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [find_pin $name]
  if {$pin eq ""} {
    error "fix: no pin $name"
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] $cell
  }
}
dict for {name cell} $drivers {
  set master [get_name [get_lib_cells -of_objects $cell]]
  set larger [next_size $master]
  if {$larger eq ""} {
    puts "fix: $name ($master) has no larger size"
    continue
  }
  replace_cell $cell $larger
  puts "fix: $name from $master to $larger"
}

# Delay scan inputs that miss shift hold
# Only scan data pins are delayed, since SCD is not used outside shift. A delay cell goes in
# front of each, and a second one where the first is not enough.
proc hold_misses {} {
  global reports
  report_checks -path_delay min -scenes fast -group_path_count 100 -slack_max 0.0 -format summary \
    > $reports/6_fix_hold_misses.txt
  set misses {}
  foreach line [split [exec cat $reports/6_fix_hold_misses.txt] "\n"] {
    if {[regexp {^\S+ \(\S+\)\s+(\S+/SCD) \(\S+\)\s+-\S+$} $line -> pin]} {
      lappend misses $pin
    }
  }
  return [lsort -unique $misses]
}
set inserted 0
foreach pass {1 2} {
  foreach pin [hold_misses] {
    incr inserted
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [find_pin $pin] \
      -buffer_name fix_hold_$inserted -net_name fix_hold_${inserted}_net
    puts "fix: delay cell fix_hold_$inserted before $pin"
  }
}

# Place the changed cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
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

# Route the changed nets
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "fix: nets routed again: $changed"
global_route -end_incremental -congestion_report_file $reports/6_fix_congestion.rpt
detailed_route -output_drc $reports/6_fix_drc.rpt -droute_end_iter 40 -verbose 1

# Stop on markers and antennas
set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $reports/6_fix_drc.rpt]]]
if {$markers > 0} {
  error "fix: the detailed route left $markers markers, see $reports/6_fix_drc.rpt"
}
utl::teeStringBegin
check_antennas -report_file $reports/6_fix_antenna.txt
set antenna_text [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $antenna_text -> antenna_nets] || $antenna_nets > 0} {
  error "fix: antenna violations after the route, see $reports/6_fix_antenna.txt"
}

# Place fill again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Write the fixed database
# The database and DEF are written before any extraction, which would drop the router's
# patches. Sign-off's routing check and the whole sign-off judge the result.
write_db $out/6_fix.odb
write_def $out/6_fix.def
report_design_area
