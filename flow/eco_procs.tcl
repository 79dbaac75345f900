# ECO procedures

source flow/macro_diodes.tcl

# Modes and scenes
set eco_modes {func mbist shift}

proc scene_name {mode corner} {
  if {$mode eq "func"} {
    return $corner
  }
  return ${mode}_$corner
}

proc mode_scenes {mode} {
  return [list [scene_name $mode slow] [scene_name $mode fast]]
}

# Define the scenes
# The first set_mode renames the default mode and leaves any scene made before it without
# constraints, so the libraries are read without corners and every scene comes after it.
proc define_modes {} {
  set slow_libs [concat $::env(CELL_SLOW_LIB) $::env(MACRO_SLOW_LIB)]
  set fast_libs [concat $::env(CELL_FAST_LIB) $::env(MACRO_FAST_LIB)]
  foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
  }
  set_thread_count $::env(THREADS)
  foreach mode $::eco_modes {
    if {![file exists constraints/$mode.sdc]} {
      error "eco: mode $mode has no constraints/$mode.sdc"
    }
    set_mode $mode
    define_scene [scene_name $mode slow] -mode $mode -liberty $slow_libs
    define_scene [scene_name $mode fast] -mode $mode -liberty $fast_libs
  }
}

# Copy the wire estimates
proc copy_wire_estimates {} {
  set tech [ord::get_db_tech]
  foreach mode [lrange $::eco_modes 1 end] {
    foreach corner {slow fast} {
      set from [sta::find_scene $corner]
      set to [scene_name $mode $corner]
      foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        set layer [$tech findLayer $name]
        set_layer_rc -corner $to -layer $name \
          -resistance [expr {[est::layer_resistance $layer $from] * 1e-9}] \
          -capacitance [expr {[est::layer_capacitance $layer $from] * 1e6}]
      }
      set_wire_rc -corner $to -signal \
        -resistance [expr {[est::wire_signal_resistance $from] * 1e-9}] \
        -capacitance [expr {[est::wire_signal_capacitance $from] * 1e6}]
      set_wire_rc -corner $to -clock \
        -resistance [expr {[est::wire_clk_resistance $from] * 1e-9}] \
        -capacitance [expr {[est::wire_clk_capacitance $from] * 1e6}]
    }
  }
}

# Read extracted parasitics
proc read_parasitics {stage} {
  foreach mode $::eco_modes {
    foreach corner {slow fast} {
      read_spef -corner [scene_name $mode $corner] $::env(BUILD)/${stage}_$corner.spef
    }
  }
}

# Read every mode
proc read_modes {odb stage} {
  define_modes
  read_db $odb
  source flow/parasitics.tcl
  copy_wire_estimates
  set_dont_use $::env(DONT_USE)

  # Read the constraints
  # read_sdc -mode writes into the mode of the command scene, so that is set first. The SDC helper
  # of sign-off refuses a second reference-pin input delay on a port across the whole session,
  # so its record is emptied for each mode. The SPEF is read again after the SDC, since port
  # loads set after it are timed wrongly until then.
  set ::clock_tree_built 1
  read_parasitics $stage
  foreach mode $::eco_modes {
    sta::set_cmd_scene [scene_name $mode slow]
    if {[info exists ::clock_arrival::referenced]} {
      set ::clock_arrival::referenced {}
    }
    read_sdc -mode $mode constraints/$mode.sdc
  }
  sta::set_cmd_scene [scene_name func slow]
  read_parasitics $stage
}

# Find the clock trees
# The trees' buffers, gates and nets stay dont-touch and their cells fixed. The router may still
# route a clock net again beside a change, so each route lists those nets and stops on one left
# without wire.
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

# Clock wire signatures
proc clock_wires {nets} {
  set signature {}
  dict for {name net} $nets {
    set wire [$net getWire]
    dict set signature $name [expr {$wire eq "NULL" ? "none" : "[$wire count] [$wire length]"}]
  }
  return $signature
}

# Check the clock wires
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

# Fix the clock trees
proc keep_clock_trees {} {
  global clock_nets clock_insts clock_reference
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
}

# Worst slack of a scene
proc slack_ns {scene min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]
}

# Pins over an electrical limit
proc electrical_pins {scenes file {checks {-max_slew -max_capacitance -max_fanout}}} {
  report_check_types -scenes $scenes {*}$checks -violators > $file
  set pins {}
  foreach line [split [exec cat $file] "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

# Check every scene is timed
# A scene that times no path stops the ECO, since its mode was read wrongly and would pass.
proc check_scenes {} {
  foreach mode $::eco_modes {
    foreach scene [mode_scenes $mode] {
      if {[slack_ns $scene max] > 1e6} {
        error "eco: scene $scene of mode $mode times no path"
      }
    }
  }
}

# Measure every mode
proc measure {label} {
  set reports $::env(BUILD)/reports
  check_scenes
  report_tns -max -digits 3
  report_tns -min -digits 3
  set setup 1e30
  set hold 1e30
  set electrical {}
  set modes {}
  foreach mode $::eco_modes {
    # Worst paths by scene
    set line [format "eco: %s %-5s" $label $mode]
    set mode_setup 1e30
    set mode_hold 1e30
    foreach corner {slow fast} {
      set scene [scene_name $mode $corner]
      report_checks -path_delay max -scenes $scene -group_path_count 10 -format summary \
        > $reports/${label}_${mode}_setup_$corner.txt
      report_checks -path_delay min -scenes $scene -group_path_count 10 -format summary \
        > $reports/${label}_${mode}_hold_$corner.txt
      set scene_setup [slack_ns $scene max]
      set scene_hold [slack_ns $scene min]
      set mode_setup [expr {min($mode_setup, $scene_setup)}]
      set mode_hold [expr {min($mode_hold, $scene_hold)}]
      append line [format "  %s setup %+.3f hold %+.3f" $corner $scene_setup $scene_hold]
    }
    # Electrical misses by mode
    set pins [electrical_pins [mode_scenes $mode] $reports/${label}_${mode}_electrical.txt]
    puts "$line  electrical [llength $pins]"
    dict set modes $mode [dict create setup $mode_setup hold $mode_hold electrical $pins]
    set setup [expr {min($setup, $mode_setup)}]
    set hold [expr {min($hold, $mode_hold)}]
    lappend electrical {*}$pins
  }
  set electrical [lsort -unique $electrical]
  puts [format "eco: %s setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout pins" \
    $label $setup $hold [llength $electrical]]
  return [dict create setup $setup hold $hold electrical $electrical modes $modes]
}

# Split nets over 8 loads
# Each macro input pin weighs 2, for itself and its antenna diode (see flow/macro_diodes.tcl),
# and a diode already beside the pin moves with it, so that no split parts a pin from its diode
# or leaves its net over the limit once the diode is added. The other loads weigh 1. Loads are
# taken in rows from the bottom left; the first 8 by weight stay on the net and the rest go to
# copies of the buffer in groups of even weight.
# The copies load the buffer's input net, so the passes repeat while they split a net.
proc split_wide_nets {} {
  set split 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set nets [split_wide_nets_once]
    incr split $nets
    if {!$nets} {
      break
    }
  }
  return $split
}

proc split_wide_nets_once {} {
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
    set diodes {}
    set kept 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set weight [expr {[[$inst getMaster] isBlock] ? 2 : 1}]
      if {[$inst isDoNotTouch]} {
        incr kept $weight
      } elseif {[[$inst getMaster] getName] eq $::macro_diode_master} {
        lappend diodes [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm]
      } else {
        lappend loads [list {*}[lrange [$iterm getAvgXY] 1 2] [list $iterm] $weight]
      }
    }
    # Give each macro pin its nearest diode, nearest pairs first; other diodes weigh 1
    set pairs {}
    foreach index_load [lsearch -all -index 3 $loads 2] {
      lassign [lindex $loads $index_load] x y
      set index_diode 0
      foreach diode $diodes {
        lappend pairs [list [expr {abs($x - [lindex $diode 0]) + abs($y - [lindex $diode 1])}] \
          $index_load $index_diode]
        incr index_diode
      }
    }
    set paired {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair - index_load index_diode
      if {[dict exists $paired load$index_load] || [dict exists $paired diode$index_diode]} {
        continue
      }
      dict set paired load$index_load 1
      dict set paired diode$index_diode 1
      set load [lindex $loads $index_load]
      lset loads $index_load 2 [list {*}[lindex $load 2] [lindex $diodes $index_diode 2]]
    }
    set index_diode 0
    foreach diode $diodes {
      if {![dict exists $paired diode$index_diode]} {
        lappend loads [list {*}[lrange $diode 0 1] [list [lindex $diode 2]] 1]
      }
      incr index_diode
    }
    set weight [tcl::mathop::+ $kept {*}[lmap load $loads {lindex $load 3}]]
    if {$weight <= 8} {
      continue
    }
    # The first loads up to a weight of 8 stay
    set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
    set room [expr {8 - $kept}]
    set first 0
    while {$first < [llength $loads] && [lindex $loads $first 3] <= $room} {
      incr room -[lindex $loads $first 3]
      incr first
    }
    set rest [lrange $loads $first end]
    set rest_weight [tcl::mathop::+ {*}[lmap load $rest {lindex $load 3}]]
    set target [expr {int(ceil($rest_weight / ceil($rest_weight / 8.0)))}]
    set groups {}
    set members {}
    set group_weight 0
    foreach load $rest {
      if {[llength $members] && ($group_weight >= $target || $group_weight + [lindex $load 3] > 8)} {
        lappend groups $members
        set members {}
        set group_weight 0
      }
      lappend members $load
      incr group_weight [lindex $load 3]
    }
    lappend groups $members
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set index 1
    foreach members $groups {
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
        foreach iterm [lindex $member 2] {
          $iterm disconnect
          $iterm connect $output
        }
      }
    }
    puts "eco: [$net getName] drove loads of weight $weight, split over [expr {[llength $groups] + 1}] buffers"
    incr split
  }
  return $split
}

# Remove chains of rebuffer cells
# repair_timing can string buffers in series on one net and then fail on it. In one run it left
# 70 buf_1 cells, 5 ns in all, on a lane B power-estimate path at the clock tree stage, and the
# repairs that followed never took them out. Every chain of `length` or more rebuffer cells, each
# the single load of the one before, is removed, so that the net can be repaired again without
# new buffers.
proc remove_rebuffer_chains {label length} {
  set block [ord::get_db_block]
  set next [dict create]
  set follows [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [[$load getInst] getName]
          }
        }
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      dict set next [$inst getName] [lindex $loads 0]
      dict set follows [lindex $loads 0] 1
    }
  }
  set names {}
  set chains 0
  dict for {first second} $next {
    if {[dict exists $follows $first]} {
      continue
    }
    set chain [list $first]
    set name $first
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= $length} {
      lappend names {*}$chain
      incr chains
    }
  }
  puts "$label: [llength $names] rebuffer cells in $chains chains of $length or more"
  # An empty list would make remove_buffers strip every buffer, the clock tree's too.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Repair every mode
proc repair_modes {left label} {
  foreach pass {1 2} {
    # Repair limits mode by mode
    # repair_design works only in the mode of the command scene, unlike hold repair, which
    # covers every mode in one call.
    foreach mode $::eco_modes {
      if {[llength [dict get $left modes $mode electrical]]} {
        puts "eco: repair_design in $mode"
        sta::set_cmd_scene [scene_name $mode slow]
        repair_design -slew_margin 20 -cap_margin 20
      }
    }
    # Repair setup and hold
    # Setup is repaired in func. mbist has the same constraints, and shift runs both clocks at
    # 50 ns with the same bounds on crossings and asynchronous pins.
    sta::set_cmd_scene [scene_name func slow]
    if {$pass == 1 && [dict get $left setup] < 0} {
      repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning -max_passes 5
      if {[remove_rebuffer_chains eco 3] > 0} {
        repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning -skip_buffering -max_passes 5
      }
    }
    if {[dict get $left hold] < 0} {
      repair_timing -hold -hold_margin 0.02
    }
    # Check every mode again
    set left [measure ${label}_repaired$pass]
    if {[dict get $left hold] >= 0 && ![llength [dict get $left electrical]]} {
      break
    }
  }
}

# Next larger cell size
proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> base size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${base}*] {
    set name [get_name $cell]
    if {[regexp "^${base}(\\d+)\$" $name -> other] && $other > $size \
        && [lsearch $::env(DONT_USE) $name] < 0 && ($best eq "" || $other < [lindex $best 1])} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}

# Find a reported pin
# Names from reports carry brackets, which get_pins reads as patterns unless escaped.
proc find_pin {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    foreach pattern [list $name [string map {[ {\[} ] {\]}} $name]] {
      set port [get_ports -quiet $pattern]
      if {$port ne ""} {
        return $port
      }
    }
    return ""
  }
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

# Strengthen drivers of electrical misses
# repair_design can count a slew or capacitance miss as repaired without changing a cell, so the
# driver of each pin still over takes the next larger size of its own cell. A driver that has no
# larger size gets a buffer at its output instead.
proc strengthen_drivers {label prefix} {
  set reports $::env(BUILD)/reports

  # Find the drivers
  set drivers {}
  foreach mode $::eco_modes {
    set file $reports/${label}_${mode}_left_electrical.txt
    foreach name [electrical_pins [mode_scenes $mode] $file {-max_slew -max_capacitance}] {
      set pin [find_pin $name]
      if {$pin eq ""} {
        puts "eco: no pin $name to strengthen a driver for"
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] == 1} {
        dict set drivers [get_full_name $driver] $driver
      }
    }
  }

  # Upsize or buffer each
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set resized {}
  set changed 0
  dict for {name driver} $drivers {
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {[dict exists $resized $cell_name]} {
      continue
    }
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch] || ![string match sg13g2_* $master]} {
      puts "eco: $cell_name ($master) is kept"
      continue
    }
    set larger [next_size $master]
    if {$larger ne ""} {
      replace_cell $cell $larger
      dict set resized $cell_name 1
      puts "eco: $cell_name from $master to $larger"
    } else {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${prefix}_drive -net_name ${prefix}_drive_net
      puts "eco: $name ($master) has no larger size, buffered"
    }
    incr changed
  }
  return $changed
}

# Scan pins missing hold
proc hold_misses {file} {
  report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0 \
    -format end > $file
  set misses {}
  foreach line [split [exec cat $file] "\n"] {
    if {[regexp {^(\S+/SCD) \(\S+\)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend misses $pin
    }
  }
  return [lsort -unique $misses]
}

# Delay scan data pins
# Hold repair can leave a few endpoints. A scan data pin among them, which only shift uses, gets a
# delay cell in front, and a second one where the first is not enough.
proc delay_scan_pins {prefix} {
  set reports $::env(BUILD)/reports
  set inserted 0
  foreach pass {1 2} {
    foreach name [hold_misses $reports/${prefix}_hold_misses_$pass.txt] {
      set pin [find_pin $name]
      if {$pin eq ""} {
        error "eco: no pin $name"
      }
      incr inserted
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
        -buffer_name ${prefix}_hold_$inserted -net_name ${prefix}_hold_${inserted}_net
      puts "eco: delay cell before $name"
    }
  }
  return $inserted
}

# Pins of a net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}

# Record cells and their pins
proc record_layout {} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return [dict create masters $masters pins $pins]
}

# Nets whose pins changed since the record
proc changed_nets {record} {
  set pins [dict get $record pins]
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Wire capacitance of a net in pF
proc wire_capacitance {name scene} {
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    error "eco: the timer has no net $name"
  }
  return [expr {[$net wire_capacitance [sta::find_scene $scene] max] * 1e12}]
}

# Estimate changed nets
# Every net takes a placement estimate first and the extraction is read over it, so that a net
# that a repair makes or reconnects gets calibrated wire instead of none, since the kit's Liberty
# has no wire-load model. The estimator starts only after split_wide_nets, because a database
# edit after its start fails the next repair (EST-0104) and a single net cannot be estimated
# before the whole design (the estimator crashes).
proc estimate_changes {stage record} {
  estimate_parasitics -placement
  if {![est::have_estimated_parasitics]} {
    error "eco: the placement estimate did not run, a scene lacks wire values"
  }
  read_parasitics $stage
  set changed [changed_nets $record]
  foreach net $changed {
    set name [$net getName]
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL"} {
      error "eco: the timer has no net $name to estimate"
    }
    est::estimate_parasitic_net $sta_net
  }
  puts "eco: [llength $changed] changed nets estimated, every other net keeps the extraction of $stage"
}

# Check the estimates of changed nets
# A changed net whose pins lie apart must carry wire, or the repairs were timed on pins alone.
proc check_estimates {record} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set estimates {}
  set missing {}
  foreach net [changed_nets $record] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set name [$net getName]
    set capacitance [wire_capacitance $name [scene_name func slow]]
    dict set estimates $name $capacitance
    if {$span > 10.0 && $capacitance <= 0.0} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "eco: [llength $missing] changed nets have no wire estimate: [lrange $missing 0 4]"
  }
  return $estimates
}

# Compare estimates with extraction
proc compare_estimates {estimates stage} {
  set file $::env(BUILD)/reports/${stage}_estimates.txt
  set report [open $file w]
  puts $report [format "%-60s %10s %10s" net "estimated" "extracted"]
  set estimated 0.0
  set extracted 0.0
  set worst ""
  set worst_gap 0.0
  dict for {name capacitance} $estimates {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      continue
    }
    set routed [wire_capacitance $name [scene_name func slow]]
    puts $report [format "%-60s %10.4f %10.4f" $name $capacitance $routed]
    set estimated [expr {$estimated + $capacitance}]
    set extracted [expr {$extracted + $routed}]
    if {abs($routed - $capacitance) > $worst_gap} {
      set worst_gap [expr {abs($routed - $capacitance)}]
      set worst [format "%s %.4f pF estimated, %.4f pF extracted" $name $capacitance $routed]
    }
  }
  close $report
  puts [format "eco: %d changed nets, wire %.3f pF estimated and %.3f pF extracted at the slow corner, widest gap %s" \
    [dict size $estimates] $estimated $extracted $worst]
}

# Place new and resized cells
# Cells that kept their place and size are locked. Macro pins and the gates that macros drive
# get the antenna diodes that the changes left them without, except on clock nets, whose wires
# stay as the tree stage left them; the report goes to reports/<label>_macro_diodes.txt.
proc place_changed {record label} {
  set block [ord::get_db_block]
  set masters [dict get $record masters]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  protect_macro_pins $::env(BUILD)/reports/${label}_macro_diodes.txt 1 0
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Count router markers
proc check_router_markers {report} {
  if {![file exists $report]} {
    return
  }
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report]]]
  if {$markers > 0} {
    error "eco: the detailed route left $markers markers, see $report"
  }
}

# Count antenna nets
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

# Route the changed nets
proc route_changed {record stage} {
  global clock_nets clock_reference
  set reports $::env(BUILD)/reports

  # Remove wires of changed nets
  set changed 0
  foreach net [changed_nets $record] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "eco: nets routed again: $changed"

  # Route and check
  # Layers go by resistance, as in the routing stage.
  global_route -end_incremental -resistance_aware -congestion_report_file $reports/${stage}_congestion.rpt
  if {$changed} {
    detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 40 -verbose 1
    check_clock_wires $clock_nets $clock_reference
    check_router_markers $reports/${stage}_drc.rpt

    # Repair antennas
    set pass 0
    while {[antenna_nets $reports/${stage}_antenna.txt] > 0} {
      if {[incr pass] > 3} {
        error "eco: antenna violations remain after three repairs, see $reports/${stage}_antenna.txt"
      }
      repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
      detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 40 -verbose 1
      check_clock_wires $clock_nets $clock_reference
      check_router_markers $reports/${stage}_drc.rpt
    }
  }

  # Place fill again
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  return $changed
}
