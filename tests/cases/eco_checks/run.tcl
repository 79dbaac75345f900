# ECO stops on bad inputs

# Read the ECO's own procedures
source flow/eco_procs.tcl

set out $::env(OUT)
file mkdir $out
set failed {}

proc expect_error {name script pattern} {
  global failed
  puts "== $name"
  if {![catch {uplevel 1 $script} message]} {
    puts "$name: the check passed a bad input"
    lappend failed $name
  } elseif {![regexp -- $pattern $message]} {
    puts "$name: unexpected message: $message"
    lappend failed $name
  } else {
    puts "$name: stopped with: $message"
  }
}

# Clock net without wire
# A routed layout gives the clock nets, and the root net loses its wire.
if {[info exists ::env(ROUTED_ODB)]} {
  read_db $::env(ROUTED_ODB)
  lassign [clock_tree_parts] clock_nets clock_insts
  set reference [clock_wires $clock_nets]
  puts "[dict size $clock_nets] clock nets"
  set victim [dict get $clock_nets sample_clk_root]
  odb::dbWire_destroy [$victim getWire]
  expect_error clock_wire {check_clock_wires $clock_nets $reference} {sample_clk_root has no wire}

  # Scene without constraints
  # Every mode gets its scenes but no SDC, so no scene times a path.
  define_modes
  expect_error unconstrained_scene {check_scenes} {times no path}

  # Split nets without wire estimates
  # The split buffers and their nets exist in the database alone, so the timer has no wire on them.
  set record [record_layout]
  split_wide_nets
  expect_error unestimated_nets {check_estimates $record} {changed nets have no wire estimate}

  # Same nets estimated
  puts "== estimated_nets"
  source flow/parasitics.tcl
  copy_wire_estimates
  estimate_parasitics -placement
  if {[catch {check_estimates $record} message]} {
    puts "estimated_nets: the check stopped on estimated nets: $message"
    lappend failed estimated_nets
  } else {
    puts "estimated_nets: passed"
  }
}

# Router marker left
set report [open $out/markers.rpt w]
puts $report "violation type: Short"
puts $report "  srcs: net1 net2"
close $report
expect_error router_marker {check_router_markers $out/markers.rpt} {left 1 markers}

# Antenna count on a layout with a known violation
# This case runs in a session of its own, with ANTENNA_ODB in place of ROUTED_ODB.
if {[info exists ::env(ANTENNA_ODB)]} {
  puts "== antenna_count"
  read_db $::env(ANTENNA_ODB)
  set nets [antenna_nets $out/antenna.txt]
  if {$nets < 1} {
    puts "antenna_count: no violation counted on $::env(ANTENNA_ODB)"
    lappend failed antenna_count
  } else {
    puts "antenna_count: $nets nets counted"
  }
}

if {[llength $failed]} {
  puts "eco checks: FAIL: $failed"
  exit 1
}
puts "eco checks: PASS, every case stopped"
