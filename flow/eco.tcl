# Timing ECO

source flow/eco_procs.tcl

set out $::env(BUILD)

read_modes $out/5_route.odb 5_route
keep_clock_trees

# Repair in rounds
# Each round measures the extracted layout in every mode, repairs it and routes the changes, for
# three rounds at most. With ECO_ESTIMATES at 1, nets that the round changes are timed on
# placement estimates; at 0 they carry no wire until the next extraction, as in release 1.1.
# New wires are extracted in a separate process, since extraction in this session would drop
# the router's patches.
set stage 5_route
set round 0
while {1} {
  incr round
  set start [clock seconds]
  set label [expr {$round == 1 ? "5_route" : "6_eco_[expr {$round - 1}]"}]

  # Find what is left
  puts "round $round, extracted"
  set left [measure $label]
  if {([dict get $left setup] >= 0 && [dict get $left hold] >= 0 && ![llength [dict get $left electrical]]) \
      || $round > 3} {
    break
  }

  # Repair on the routed design
  set record [record_layout]
  remove_fillers
  global_route -start_incremental
  split_wide_nets
  if {$::env(ECO_ESTIMATES)} {
    estimate_changes $label $record
  }
  repair_modes $left 6_eco_$round
  strengthen_drivers 6_eco_$round eco$round
  delay_scan_pins eco${round}
  if {$::env(ECO_ESTIMATES)} {
    set estimates [check_estimates $record]
  }

  # Place and route the changes
  # A round that changed no net would only repeat itself, so the rounds end there.
  place_changed $record 6_eco_$round
  if {![route_changed $record 6_eco]} {
    puts "eco: round $round changed nothing"
    break
  }

  # Extract the repaired layout
  set stage 6_eco_$round
  write_db $out/$stage.odb
  exec env STAGE=$stage openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl \
    >@ stdout 2>@ stderr
  read_parasitics $stage
  if {$::env(ECO_ESTIMATES)} {
    compare_estimates $estimates $stage
  }
  puts "eco: round $round took [expr {[clock seconds] - $start}] s"
}
if {[dict get $left setup] < 0 || [dict get $left hold] < 0 || [llength [dict get $left electrical]]} {
  puts "eco: misses remain after round $round, see the reports of $label"
}

# Report macro output loads and antenna diodes
source flow/macro_loads.tcl
report_macro_loads $out/reports/6_final_macro_loads.txt
if {[protect_macro_pins $out/reports/6_final_macro_diodes.txt 0] > 0} {
  puts "eco: macro pins or driven gates without a diode, see reports/6_final_macro_diodes.txt"
}

# Write final database
# The parasitics last read belong to this layout and are kept with it.
write_db $out/6_final.odb
write_def $out/6_final.def
foreach corner {slow fast} {
  file copy -force $out/${stage}_$corner.spef $out/6_final_$corner.spef
}
report_design_area
