# Power grid estimate

set layout $::env(ESTIMATE_ODB)
set power_table $::env(ESTIMATE_POWER)
set out $::env(ESTIMATE_OUT)
set grid_script [expr {[info exists ::env(GRID_SCRIPT)] ? $::env(GRID_SCRIPT) : "flow/pdn.tcl"}]
foreach path [list $layout $power_table $grid_script $::env(TECH_LEF) scripts/current_density.py] {
  if {![file isfile $path]} {
    error "grid_estimate: $path does not exist"
  }
}
file mkdir $out
puts "grid_estimate: layout $layout, power $power_table, grid $grid_script"

read_db $layout
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc supply_shapes {} {
  global block
  set counts [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          foreach part [$via getBoxes] {
            set layer [$part getTechLayer]
            if {[$layer getType] eq "CUT"} {
              dict incr counts "$net_name [$layer getName] cuts"
            }
          }
        } else {
          dict incr counts "$net_name [[$box getTechLayer] getName] wires"
        }
      }
    }
  }
  return $counts
}

# Remove the supply wiring
set before [supply_shapes]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# Build the grid
source $grid_script

# Compare the supply wiring with the layout's
set after [supply_shapes]
puts "grid_estimate: supply shapes, layout and estimate"
set changed 0
foreach key [lsort [lsort -unique [concat [dict keys $before] [dict keys $after]]]] {
  set old [expr {[dict exists $before $key] ? [dict get $before $key] : 0}]
  set new [expr {[dict exists $after $key] ? [dict get $after $key] : 0}]
  puts [format "  %-26s %8d %8d%s" $key $old $new [expr {$old == $new ? "" : "  differs"}]]
  if {$old != $new} {
    incr changed
  }
}
puts "grid_estimate: $changed of [dict size $after] counts differ from the layout"

# List the sources
# The solver takes every pin of the net as a source, and the grid's only supply pins are the
# TopMetal2 taps between the die edge and the core.
foreach net_name {VDD VSS} {
  set taps 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr taps
        puts [format "grid_estimate: %s source %s (%.2f %.2f) (%.2f %.2f) um" $net_name \
          [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {$taps == 0} {
    error "grid_estimate: $net_name has no supply pin"
  }
}

# Set the layer resistances from the technology LEF
# The routed database holds the flow's wire estimates in its layers, not the kit's values, and
# sign-off solves with the kit's.
set handle [open $::env(TECH_LEF)]
set layer_name ""
set resistances [dict create]
foreach line [split [read $handle] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^END\s} $line]} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> - ohms]} {
    dict set resistances $layer_name $ohms
  }
}
close $handle
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getRoutingLevel] == 0 && [$layer getType] eq "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $resistances $name]} {
    error "grid_estimate: $::env(TECH_LEF) gives no resistance for $name"
  }
  $layer setResistance [dict get $resistances $name]
  puts [format "grid_estimate: %-10s %g ohm" $name [$layer getResistance]]
}

# Set the instance power
set handle [open $power_table]
set header [split [gets $handle] "\t"]
set name_column [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $total_column < 0} {
  error "grid_estimate: $power_table has no instance and total_w columns"
}
set watts [dict create]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  set value [lindex $fields $total_column]
  if {![string is double -strict $value]} {
    error "grid_estimate: $power_table: cannot read $line"
  }
  dict set watts [lindex $fields $name_column] $value
}
close $handle
set scene [sta::cmd_scene]
set matched 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst $scene [dict get $watts $name]
    set total [expr {$total + [dict get $watts $name]}]
    incr matched
  }
}
if {$matched != [dict size $watts]} {
  error "grid_estimate: [expr {[dict size $watts] - $matched}] instances of $power_table are not in the layout"
}
puts [format "grid_estimate: %d instances, %.2f mW" $matched [expr {$total * 1e3}]]

# Solve each rail
set volts 1.2
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em \
    -em_outfile $out/$net_name.current.csv
}

# Read the worst drop
foreach net_name {VDD VSS} {
  set handle [open $out/$net_name.voltage.csv]
  gets $handle
  set worst 0.0
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] 5]
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange [split $line ,] 3 4]
    }
  }
  close $handle
  puts [format "grid_estimate: %s drop %.2f mV, %.2f%% at 1.25 times the power, at (%s) um" \
    $net_name [expr {$worst * 1e3}] [expr {$worst * 1.25 / $volts * 100}] [join $where ", "]]
}

# Measure the tracks the straps take
# A track is taken where a minimum wire on it would come closer to a strap than the spacing that
# the technology LEF asks beside a wide strap, 0.24 um on Metal4 and Metal5 and 1.64 um on
# TopMetal1. A gap under 2 um between two straps along a track counts as taken, since no useful
# wire fits in it. The macros block Metal4, so its share over them does not count.
proc merged_length {spans {bridge 0}} {
  set length 0.0
  set reach -1e18
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {$high <= $reach} {
      continue
    }
    if {$low - $reach < $bridge} {
      set low $reach
    }
    set length [expr {$length + $high - max($low, $reach)}]
    set reach $high
  }
  return $length
}

proc overlap {spans low high} {
  set clipped {}
  foreach span $spans {
    lassign $span a b
    if {$b > $low && $a < $high} {
      lappend clipped [list [expr {max($a, $low)}] [expr {min($b, $high)}]]
    }
  }
  return $clipped
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set bridge [expr {round(2.0 * $dbu)}]
foreach {layer_name vertical spacing} {Metal4 1 0.24 Metal5 0 0.24 TopMetal1 1 1.64} {
  set layer [$tech findLayer $layer_name]
  set reach [expr {round(($spacing + [$layer getWidth] / 2.0 / $dbu) * $dbu)}]
  set grid [$block findTrackGrid $layer]
  set tracks [lsort -integer [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
  set low [expr {$vertical ? [$core yMin] : [$core xMin]}]
  set high [expr {$vertical ? [$core yMax] : [$core xMax]}]

  # Collect the strap spans of each track
  array unset spans
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across1 across2 along1 along2
        } else {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across1 across2 along1 along2
        }
        set first [expr {max(0, [lsearch -sorted -integer -bisect $tracks [expr {$across1 - $reach}]])}]
        for {set i $first} {$i < [llength $tracks]} {incr i} {
          set track [lindex $tracks $i]
          if {$track >= $across2 + $reach} {
            break
          }
          if {$track > $across1 - $reach} {
            lappend spans($i) [list $along1 $along2]
          }
        }
      }
    }
  }

  set cell_total 0.0
  set cell_taken 0.0
  set macro_total 0.0
  set macro_taken 0.0
  for {set i 0} {$i < [llength $tracks]} {incr i} {
    set track [lindex $tracks $i]
    if {$vertical && ($track < [$core xMin] || $track > [$core xMax]) ||
        !$vertical && ($track < [$core yMin] || $track > [$core yMax])} {
      continue
    }
    set inside {}
    foreach macro $macros {
      if {$vertical && [$macro xMin] < $track && $track < [$macro xMax]} {
        lappend inside [list [$macro yMin] [$macro yMax]]
      } elseif {!$vertical && [$macro yMin] < $track && $track < [$macro yMax]} {
        lappend inside [list [$macro xMin] [$macro xMax]]
      }
    }
    set taken [overlap [expr {[info exists spans($i)] ? $spans($i) : {}}] $low $high]
    set macro_length [merged_length $inside]
    set taken_inside 0.0
    foreach span $inside {
      set taken_inside [expr {$taken_inside + [merged_length [overlap $taken {*}$span] $bridge]}]
    }
    set cell_total [expr {$cell_total + $high - $low - $macro_length}]
    set cell_taken [expr {$cell_taken + [merged_length $taken $bridge] - $taken_inside}]
    set macro_total [expr {$macro_total + $macro_length}]
    set macro_taken [expr {$macro_taken + $taken_inside}]
  }
  puts [format "grid_estimate: %s tracks taken %.1f%% outside the macros, %.1f%% over them" \
    $layer_name [expr {100 * $cell_taken / $cell_total}] \
    [expr {$macro_total > 0 ? 100 * $macro_taken / $macro_total : 0}]]
}

# Judge the current density
write_db $out/estimate.odb
set status [catch {exec openroad -python -exit scripts/current_density.py $out/estimate.odb $::env(TECH_LEF) \
  $out/VDD.current.csv $out/VSS.current.csv > $out/current_density.log 2>@1} result]
set handle [open $out/current_density.log]
set lines [split [read $handle] "\n"]
close $handle
set summary [lsearch -all -inline -regexp $lines {^current_density: (worst share of the DC limit at [0-9.]+ times the power$|PASS|FAIL)}]
if {[llength $summary] == 0} {
  error "grid_estimate: current_density.py did not finish, see $out/current_density.log"
}
set first [lsearch -exact $lines [lindex $summary 0]]
puts [join [lrange $lines $first end] "\n"]
puts "grid_estimate: done"
