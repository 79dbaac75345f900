# Power estimate before routing

set odb $::env(ODB)
set out $::env(POWER_OUT)
set activity [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
set saif [expr {[info exists ::env(POWER_SAIF)] ? $::env(POWER_SAIF) : ""}]
if {$activity eq "" && $saif eq ""} {
  puts "power_estimate: FAIL, neither POWER_SAIF nor POWER_ACTIVITY is set"
  exit 1
}
file mkdir $out/power $out/layout
foreach path [list $odb {*}[expr {$activity ne "" ? $activity : $saif}]] {
  if {![file exists $path]} {
    puts "power_estimate: FAIL, $path does not exist"
    exit 1
  }
}

# Read the typical corner
define_corners typ
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
set_thread_count $::env(THREADS)
read_db $odb
set ::parasitic_corners {typ 1.0}
source flow/parasitics.tcl
set ::clock_tree_built [expr {[llength [get_cells -quiet *_clk_root_buffer]] > 0}]
read_sdc constraints/func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Estimate wires
# Global routes are used where the database has them, placement estimates otherwise.
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
  set source "extraction $::env(POWER_SPEF)"
} elseif {[string match *grt* [file tail $odb]] || [string match *5_route* [file tail $odb]]} {
  estimate_parasitics -global_routing
  set source "global routes"
} else {
  estimate_parasitics -placement
  set source "placement estimates"
}
puts "power_estimate: $odb, wires from $source"

# Read the workload's activity
# The simulation of this netlist on the workload gives every pin its activity, without glitches.
if {$activity eq ""} {
  read_saif -scope workload_activity_top/bench/dut $saif
  report_activity_annotation
  puts "power_estimate: activity from $saif"
} else {
  # Annotate registers, macros and ports
  # Activity is taken by name from a workload run on an earlier netlist. Only ports, macro pins
  # and register outputs keep their names across synthesis runs, so every other pin is left to
  # propagation. Clock pins are left to the clock definitions, so that new gates count.
  namespace eval ::so {}
  set handle [open $activity]
  while {[gets $handle line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
      eval $line
    }
  }
  close $handle
  set annotated 0
  foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::so::activity($name)] && [get_property $port direction] eq "input"} {
      sta::set_power_input_port_activity $port {*}$::so::activity($name)
      incr annotated
    }
  }
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set is_macro [string match RM_* $master]
    set name [string map {\\ {} / .} [get_full_name $inst]]
    if {!$is_macro && ![string match {*$_*} $name]} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin is_clock]} continue
      set key $name.[get_property $pin lib_pin_name]
      if {[info exists ::so::activity($key)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($key)
        incr annotated
      }
    }
  }
  puts "power_estimate: $annotated pins annotated from $activity"
}

# Write the instance table
set table [open $out/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $power 3]}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
write_verilog $out/layout/final.v

# Write the activity that the estimate used
# The format is the sign-off run's, so that the power split reads the estimate's rates.
proc activity_line {name object} {
  lassign [get_property $object activity] density duty
  set quoted [string map {[ \\[ ] \\] $ \\$} $name]
  return [format {set "::so::activity(%s)" {%g %g}} $quoted $density $duty]
}
file mkdir $out/activity
set handle [open $out/activity/activity.tcl w]
foreach pin [get_pins -hierarchical *] {
  puts $handle [activity_line [string map {\\ {} / .} [get_full_name $pin]] $pin]
}
foreach port [get_ports *] {
  puts $handle [activity_line [string map {\\ {}} [get_full_name $port]] $port]
}
close $handle
report_power > $out/power/report.txt
puts [format "power_estimate: total %.3f mW (%s, estimate)" [expr {$total * 1e3}] $source]
