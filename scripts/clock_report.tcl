# Clock tree report

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "clock_report: FAIL: $message"
  exit 1
}

set database [env_or ODB build/radio_trigger/6_final.odb]
set spef [env_or SPEF ""]
set corner [env_or CORNER slow]
set mode [env_or MODE func]
set report [env_or CLOCK_REPORT build/checks/clock/clock_$corner.txt]
set clocks {sample_clk apb_clk}
puts "clock_report: $database, corner $corner, mode $mode"

# Check inputs
if {![file isfile $database]} {
  fail "$database does not exist"
}
if {$spef ne "" && ![file isfile $spef]} {
  fail "$spef does not exist"
}
set sdc constraints/$mode.sdc
if {![file isfile $sdc]} {
  fail "$sdc does not exist"
}

# Check for clock slew limits
# No clock slew is measured here, so a clock-path transition limit in any SDC stops the report
# until that measurement is added.
foreach file [glob constraints/*.sdc] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text line]} {
    fail "$file sets a clock-path transition limit, which this script does not measure: $line"
  }
}

# Read one corner
# The timer's pin arrivals are the worst over all corners, so each corner runs in its own session.
switch $corner {
  slow {
    set libraries [concat $::env(CELL_SLOW_LIB) $::env(MACRO_SLOW_LIB)]
  }
  fast {
    set libraries [concat $::env(CELL_FAST_LIB) $::env(MACRO_FAST_LIB)]
  }
  default {
    fail "no corner $corner, only slow and fast"
  }
}
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $database
source $::env(RC_SETTINGS)
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read parasitics
if {$spef ne ""} {
  read_spef -corner $corner $spef
  set parasitics "read from $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_report: parasitics $parasitics"

# Measure utilization
# Fill and decap cells are left out, as they only occupy space.
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {fill|decap} [$master getName]] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cell_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "clock_report: utilization %.1f%%, cells over the core outside the macros %.1f%%" $utilization $cell_utilization]

# Classify a cell of the clock network by its master
# Buffers and inverters are counted as the tree, the kit's integrated clock gates as gates.
set kinds [dict create]

proc cell_kind {master} {
  global kinds
  if {![dict exists $kinds $master]} {
    set library_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {[regexp {lgcp} $master]} {
      dict set kinds $master gate
    } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
      dict set kinds $master buffer
    } else {
      dict set kinds $master other
    }
  }
  return [dict get $kinds $master]
}

# Trace one clock from its port to its sinks
# Buffers, inverters and clock gates are passed through. Any other load is counted, not followed.
proc trace_clock {clock} {
  set registers [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set trace [dict create buffers 0 gates 0 levels 0 register_pins {} macro_pins {} other_pins {} stages {} leaves {} drivers {}]
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set nets [list [list [get_nets [$port_net getName]] 0]]
  while {[llength $nets]} {
    set next {}
    foreach item $nets {
      lassign $item net level
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isBlock]} {
          dict lappend trace macro_pins $pin
          continue
        }
        if {[dict exists $registers [get_full_name $pin]]} {
          dict lappend trace register_pins $pin
          set leaves [dict get $trace leaves]
          dict incr leaves [get_full_name $net]
          dict set trace leaves $leaves
          continue
        }
        set kind [cell_kind [$master getName]]
        if {$kind eq "other"} {
          dict lappend trace other_pins $pin
          continue
        }
        dict incr trace [expr {$kind eq "gate" ? "gates" : "buffers"}]
        dict lappend trace drivers $cell
        dict set trace levels [expr {max([dict get $trace levels], $level + 1)}]
        set stages [dict get $trace stages]
        dict incr stages [expr {$level + 1}]
        dict set trace stages $stages
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          # Dummy loads from clock tree synthesis leave their outputs open
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne "" && $output_net ne "NULL"} {
            lappend next [list $output_net [expr {$level + 1}]]
          }
        }
      }
    }
    set nets $next
  }
  return $trace
}

# Summarize arrivals at a set of pins
# The rising clock edge is taken at every sink, late, with the SDC's derates.
proc latency {pins} {
  if {![llength $pins]} {
    return {0 - - - -}
  }
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  return [list [llength $values] $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

# Load bound of a clock driver in fF
# The trunk's buffers, the root, the macro branch's driver, the upper levels of the free
# registers' tree and the gates' top buffers drive wires across the core or across a gate's
# registers. Every other driver has a short net.
proc load_bound {name} {
  if {[string match sample_clk_trunk* $name]} {
    return 300
  }
  if {[regexp {^sample_clk_(root|macro|tree_level[456]_)} $name] && ![regexp {^sample_clk_macro_lane} $name]} {
    return 400
  }
  if {[regexp {_clock_top(_split[_\d]*)?_buffer$} $name]} {
    return 400
  }
  return 200
}
set load_bounds [env_or LOAD_BOUNDS 0]

# Targets of the tree in ns
set targets [dict create slow {insertion 2.0 skew 0.8 slew 0.25} fast {slew 0.12}]

# Measure each clock
set trees {}
set shapes {}
set lines {}
set failures {}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    lappend failures "$sdc defines no clock $clock"
    continue
  }
  if {[get_ports -quiet $clock] eq ""} {
    lappend failures "the design has no port $clock"
    continue
  }
  puts "clock_report: tracing $clock"
  set trace [trace_clock $clock]
  set buffers [dict get $trace buffers]
  set gates [dict get $trace gates]
  set levels [dict get $trace levels]
  set others [llength [dict get $trace other_pins]]
  set register_pins [dict get $trace register_pins]
  set macro_pins [dict get $trace macro_pins]
  if {![llength $register_pins]} {
    lappend failures "$clock reaches no register"
  }
  if {$buffers == 0} {
    lappend failures "$clock has no clock tree: no buffer lies between its port and its [llength $register_pins] register and [llength $macro_pins] macro clock pins"
  }
  puts "clock_report: $clock: $buffers buffers and inverters, $gates clock gates, $levels levels, $others other loads"
  lappend trees [format "%-11s  %7d  %5d  %6d  %11d" $clock $buffers $gates $levels $others]

  # Count buffers by stage and registers by leaf
  # A stage counts buffers and gates by their distance from the port. A leaf is any cell that
  # drives a register clock pin.
  set stages [dict get $trace stages]
  lappend shapes "$clock cells by stage from the port: [join [lmap stage [lsort -integer [dict keys $stages]] {format %d:%d $stage [dict get $stages $stage]}] {, }]"
  set fill {}
  dict for {leaf count} [dict get $trace leaves] {
    dict incr fill $count
  }
  set leaf_count [dict size [dict get $trace leaves]]
  if {$leaf_count} {
    lappend shapes [format "%s leaves: %d, %.2f registers each; registers per leaf: %s" $clock $leaf_count \
      [expr {double([llength $register_pins]) / $leaf_count}] \
      [join [lmap count [lsort -integer [dict keys $fill]] {format %d:%d $count [dict get $fill $count]}] {, }]]
  }
  # Hold each driver to its load bound at the slow corner
  # The bounds stand on global routes, so they are held only where the run asks for them.
  if {$corner eq "slow" && $load_bounds} {
    set over 0
    set loads {}
    foreach cell [dict get $trace drivers] {
      set name [get_full_name $cell]
      set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
      set load [expr {1e15 * [sta::Net_capacitance [get_nets -of_objects $output] [sta::find_scene $corner] max]}]
      set bound [load_bound $name]
      lappend loads [list $name $load $bound]
      if {$load > $bound} {
        incr over
        lappend failures [format "%s drives %.0f fF, above its bound of %.0f fF" $name $load $bound]
      }
    }
    set loads [lsort -real -decreasing -index 1 $loads]
    lappend shapes "$clock drivers above their load bound: $over of [llength $loads]; largest loads: [join [lmap item [lrange $loads 0 4] {format {%s %.0f fF (bound %.0f)} {*}$item}] {, }]"
  }

  foreach kind {registers macros} pins [list $register_pins $macro_pins] {
    lassign [latency $pins] count low mean high skew
    if {$count} {
      set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
      lappend lines [format "%-11s  %-9s  %6d  %7.3f  %7.3f  %7.3f  %7.3f  %7.3f" $clock $kind $count $low $mean $high $skew $slew]
    } else {
      lappend lines [format "%-11s  %-9s  %6d  %7s  %7s  %7s  %7s  %7s" $clock $kind 0 - - - - -]
      continue
    }
    if {$kind ne "registers"} {
      continue
    }

    # Trace the latest register's branch
    set latest [lindex [lsort -real -index 1 [lmap pin $pins {list $pin [get_property $pin arrival_max_rise]}]] end 0]
    set branch {}
    set net [get_nets -of_objects $latest]
    while {$net ne ""} {
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
      if {$driver eq ""} {
        break
      }
      set cell [get_full_name [get_cells -of_objects $driver]]
      set load [sta::Net_capacitance $net [sta::find_scene $corner] max]
      lappend branch [format "%s %.3f ns %.0f fF" $cell [get_property $driver arrival_max_rise] [expr {$load * 1e15}]]
      set input [get_pins -quiet $cell/CLK]
      if {$input eq ""} {
        set input [get_pins -quiet $cell/A]
      }
      set net [expr {$input eq "" ? "" : [get_nets -quiet -of_objects $input]}]
    }
    lappend shapes "$clock latest register [get_full_name $latest], its drivers from the leaf up: [join $branch {; }]"

    # Hold the tree to its targets
    # Insertion delay and register skew are held at the slow corner and clock-pin slew at both.
    set limits [dict get $targets $corner]
    foreach {figure value} [list insertion $mean skew $skew slew $slew] {
      if {[dict exists $limits $figure] && $value > [dict get $limits $figure]} {
        lappend failures [format "%s register %s %.3f ns above the target of %.3f ns at the %s corner" \
          $clock $figure $value [dict get $limits $figure] $corner]
      }
    }
  }
}

# Write the report
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "Clock report of $database"
puts $handle "Corner $corner, mode $mode, parasitics $parasitics."
puts $handle "Latency is the late arrival of the rising clock edge at each pin, with the SDC's derates, in ns."
puts $handle "Slew is the largest late transition at those pins, in ns."
puts $handle "Targets: [dict get $targets $corner]"
if {$corner eq "slow" && $load_bounds} {
  puts $handle "Load bounds: the trunk's buffers 300 fF, the root, the macro branch's driver, levels 4 to 6 of the free registers' tree and the gates' top buffers 400 fF, every other driver 200 fF"
}
puts $handle ""
puts $handle [format "Utilization of the core: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
puts $handle [format "Cells over the core outside the macros: %.1f%%" $cell_utilization]
puts $handle ""
puts $handle [format "%-11s  %7s  %5s  %6s  %11s" clock buffers gates levels "other loads"]
foreach line $trees {
  puts $handle $line
}
puts $handle ""
puts $handle [format "%-11s  %-9s  %6s  %7s  %7s  %7s  %7s  %7s" clock sinks pins min mean max skew slew]
foreach line $lines {
  puts $handle $line
}
puts $handle ""
foreach line $shapes {
  puts $handle $line
}
if {[llength $failures]} {
  puts $handle ""
  foreach failure $failures {
    puts $handle "FAIL $failure"
  }
}
close $handle
puts [exec cat $report]

if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "clock_report: PASS: $report"
