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

# Gather the cells that belong beside the macro pins
# Each macro output drives only the flop that captures it in the wrapper. The BIST address,
# data and enables run from the controller at the east end to every macro, so each macro gets
# its own buffer for each such net. Both are held in the first free rows beside their pins while
# global placement builds the logic around them, and detailed placement then settles them.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set beside {}
set capture_count 0
set buffer_count 0
foreach macro $macros {
  set box [$macro getBBox]
  set by_net {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set below [expr {[$pin_box yMin] + [$pin_box yMax] < [$box yMin] + [$box yMax]}]
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          dict lappend beside [$macro getName] [list $x [$load getInst] $below]
          incr capture_count
        }
      }
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {![string match *BIST* $pin_name] || [string match *BIST_CLK $pin_name]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {![dict exists $by_net [$net getName]]} {
      dict set by_net [$net getName] [list $x $below]
    }
    dict lappend by_net [$net getName] $iterm
  }
  set index 0
  dict for {name item} $by_net {
    set inst [odb::dbInst_create $block $buffer_master [$macro getName]_bist_buffer_$index]
    set output [odb::dbNet_create $block [$macro getName]_bist_$index]
    [$inst findITerm A] connect [$block findNet $name]
    [$inst findITerm X] connect $output
    foreach iterm [lrange $item 2 end] {
      $iterm disconnect
      $iterm connect $output
    }
    dict lappend beside [$macro getName] [list [lindex $item 0] $inst [lindex $item 1]]
    incr index
    incr buffer_count
  }
}

# Hold them in rows beside the pins
# Cells are taken in order along the edge, and one that would overlap the cell before it in a
# row goes to the next row out.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round(($::env(MACRO_HALO) + 1) * [$block getDbUnitsPerMicron])}]
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set held {}
foreach macro $macros {
  if {![dict exists $beside [$macro getName]]} {
    continue
  }
  set box [$macro getBBox]
  set row_ends {}
  foreach item [lsort -integer -index 0 [dict get $beside [$macro getName]]] {
    lassign $item x inst below
    set width [[$inst getMaster] getWidth]
    set level 0
    while {$level < [llength $row_ends] && $x - $width / 2 < [lindex $row_ends $level]} {
      incr level
    }
    if {$level == [llength $row_ends]} {
      lappend row_ends 0
    }
    set left [expr {(($x - $width / 2 - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
    lset row_ends $level [expr {$left + $width}]
    if {$below} {
      set edge [expr {[$box yMin] - $halo - ($level + 1) * $row_height}]
    } else {
      set edge [expr {[$box yMax] + $halo + $level * $row_height + $row_height - 1}]
    }
    set y [expr {(($edge - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "place: $capture_count capture flops and $buffer_count BIST buffers held beside their macro pins"

# Place globally
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach inst $held {
  $inst setPlacementStatus PLACED
}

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
