# Placement

source flow/kit.tcl

set out $::env(BUILD)
set reports $out/reports

read_db $out/2_2_pdn.odb
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)

# Run a step and stop on any warning it gives
proc strict {label script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "place: $label failed: $message"
  }
  if {[regexp -line {^.*(\[WARNING [A-Z]+-[0-9]+\]|^Warning:).*$} $text line]} {
    error "place: $label gave a warning: $line"
  }
  return $text
}

# Read constraints
strict "reading $::env(FLOW_SDC)" {
  read_sdc $::env(FLOW_SDC)
}

# Check macros
# check_placement passes overlapping fixed macros, so each macro is checked here.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "place: macro $name is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "place: macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macro $name overlaps [$other getName]"
    }
  }
}

# Check supplies
foreach net {VDD VSS} {
  strict "power grid check of $net" {
    check_power_grid -net $net
  }
}

# Check constraints
# check_setup also lists the first stages behind an asynchronous pin, which only a
# set_max_delay bounds. Such an endpoint passes when that bound gives it a path.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [utl::teeStringEnd]
set problems 0
set section ""
foreach line [split $text \n] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
    set section unconstrained
  } elseif {[regexp {^Warning} $line]} {
    set section other
    incr problems
  } elseif {$section eq "unconstrained" && [string trim $line] ne ""} {
    set name [string trim $line]
    set endpoint [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
    if {[llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
      puts "unconstrained endpoint: $name"
      incr problems
    }
  }
}
if {$problems} {
  error "place: check_setup found $problems problems"
}

# Place globally
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch scan chains
source flow/scan_stitch.tcl

# Buffer ports and repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Place in rows
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup
# This repair is kept light and leaves hold to the clock tree stage.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 5
detailed_placement
check_placement -verbose

# Write checkpoint
write_db $out/3_place.odb
write_verilog $out/3_place.v

# Report timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format summary > $reports/3_place_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format summary > $reports/3_place_hold_$corner.txt
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $reports/3_place_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
puts "worst setup paths at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -format summary

# Report area
report_design_area

# Estimate congestion
# Global routing runs only for this report, after the database is written.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
