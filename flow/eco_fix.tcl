# Final fixes on the routed database

source flow/eco_procs.tcl

set out $::env(BUILD)

# Read the ECO's result
# The ECO's rounds already strengthen drivers and delay scan pins in every mode. This stage
# remains for misses that the ECO's round limit left, and for sign-off's routing check.
read_modes $out/6_final.odb 6_final
keep_clock_trees

# Find what is left
set left [measure 6_fix_before]
if {[dict get $left hold] >= 0 && ![llength [dict get $left electrical]]} {
  puts "fix: nothing to repair"
  write_db $out/6_fix.odb
  write_def $out/6_fix.def
  exit
}

# Repair what is left
set record [record_layout]
remove_fillers
global_route -start_incremental
if {$::env(ECO_ESTIMATES)} {
  estimate_changes 6_final $record
}
strengthen_drivers 6_fix fix
delay_scan_pins fix
if {$::env(ECO_ESTIMATES)} {
  check_estimates $record
}

# Place and route the changes
place_changed $record 6_fix
if {![route_changed $record 6_fix]} {
  puts "fix: no cell to change, the misses are left to sign-off"
}

# Write the fixed database
write_db $out/6_fix.odb
write_def $out/6_fix.def
report_design_area
