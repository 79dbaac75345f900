# Clock trees

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc centre {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count)}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}]
  return [list $x $y]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Find the net behind a clock gate
proc gated_net {inst} {
  if {![regexp {lgcp} [[$inst getMaster] getName]]} {
    return ""
  }
  return [[$inst findITerm GCLK] getNet]
}

# Move a point off the macros
# A point inside a macro or its halo goes to the nearest edge of that area that no other macro
# covers, so that the cell placed there needs no long legalization move.
set macro_areas {}
set margin [expr {round(($::env(MACRO_HALO) + 4) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc off_macros {x y} {
  set block [ord::get_db_block]
  set boxes $::macro_areas
  set inside {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      lappend inside $box
    }
  }
  if {![llength $inside]} {
    return [list $x $y]
  }
  set best {}
  foreach box $inside {
    lassign $box x1 y1 x2 y2
    foreach candidate [list [list $x1 $y] [list $x2 $y] [list $x $y1] [list $x $y2]] {
      lassign $candidate cx cy
      set free 1
      foreach other $boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$cx > $ox1 && $cx < $ox2 && $cy > $oy1 && $cy < $oy2} {
          set free 0
        }
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$free && ($best eq "" || $distance < [lindex $best 2])} {
        set best [list $cx $cy $distance]
      }
    }
  }
  if {$best eq ""} {
    error "clock_tree: no free place near ([expr {$x / [$block getDbUnitsPerMicron]}], [expr {$y / [$block getDbUnitsPerMicron]}]) um"
  }
  return [lrange $best 0 1]
}

# Take the macro clock pins off the port net
# The macros get a branch of their own from the port buffer, so that their clocks arrive ahead
# of the registers that face them.
set clock_net [[$block findBTerm sample_clk] getNet]
set macro_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "clock_tree: [llength $macro_pins] macro clock pins and [llength $sinks] register and gate clock pins on sample_clk"

# Find the centre of the register sinks
# A clock gate counts with the registers behind it.
set points {}
foreach iterm $sinks {
  set gated [gated_net [$iterm getInst]]
  if {$gated eq ""} {
    lappend points [pin_centre $iterm]
    continue
  }
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      lappend points [pin_centre $load]
    }
  }
}
lassign [off_macros {*}[centre $points]] root_x root_y
puts [format "clock_tree: root at (%.1f, %.1f) um, centre of %d register clock pins" \
  [expr {$root_x / $dbu}] [expr {$root_y / $dbu}] [llength $points]]

# Build the trunk
# A buffer beside the port drives the trunk to the root buffer at the centre of the registers.
# No clock net takes a wider rule: in an earlier run the ECO's detailed route ripped up wide
# clock nets beside its changes and left two of them open. The port's buffers stand one Metal4
# pitch inside the core, since a buffer west of the first strap pair draws its whole current
# through the one Via1 stack of that strap; in the release run that stack reached 74.4% of
# its limit.
set port_box [[lindex [[$block findBTerm sample_clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] + round(($::env(CORE_MARGIN) + 4 + $::env(PDN_METAL4_PITCH)) * $dbu)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
lassign [off_macros $port_x $port_y] port_x port_y
set port_trunk [clock_buffer sample_clk_trunk sg13g2_buf_16 $clock_net $port_x $port_y]

# Buffer the trunk halfway
# The trunk crosses about 1,270 um of the core. Every load hung on it there adds a wire of that
# length to the port's buffer, and in the release-2.0 run copies of the port's buffer drove up to
# 408 fF. A second buffer halfway drives the far half, so that each of the two drives one wire,
# and the root, its copies and the macro branch hang on the second one.
lassign [off_macros [expr {($port_x + $root_x) / 2}] [expr {($port_y + $root_y) / 2}]] middle_x middle_y
set trunk [clock_buffer sample_clk_trunk_middle sg13g2_buf_16 $port_trunk $middle_x $middle_y]
set root [clock_buffer sample_clk_root sg13g2_buf_16 $trunk $root_x $root_y]
puts [format "clock_tree: trunk buffers at (%.1f, %.1f) and (%.1f, %.1f) um" [expr {$port_x / $dbu}] \
  [expr {$port_y / $dbu}] [expr {$middle_x / $dbu}] [expr {$middle_y / $dbu}]]
foreach iterm $sinks {
  $iterm connect $root
}

# Build the macro branch
# Each macro gets a buffer beside its clock pins, and the buffers of each lane share one driver
# that hangs on the trunk.
set core [$block getCoreArea]
set macro_net [clock_buffer sample_clk_macro sg13g2_buf_16 $trunk \
  {*}[off_macros $port_x [expr {$port_y + round(50.4 * $dbu)}]]]
set lanes {}
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set lane [expr {([$box yMin] + [$box yMax]) / 2 > [$core yCenter] ? "a" : "b"}]
  dict lappend lanes $lane $inst $iterm
}
set halo_gap [expr {round(($::env(MACRO_HALO) + 2) * $dbu)}]
foreach lane [dict keys $lanes] {
  set pins_by_macro {}
  foreach {inst iterm} [dict get $lanes $lane] {
    dict lappend pins_by_macro $inst $iterm
  }
  set centres {}
  foreach inst [dict keys $pins_by_macro] {
    lassign [centre [lmap iterm [dict get $pins_by_macro $inst] {pin_centre $iterm}]] x y
    set macro_box [$inst getBBox]
    if {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set y [expr {[$macro_box yMin] - $halo_gap}]
    } else {
      set y [expr {[$macro_box yMax] + $halo_gap}]
    }
    lappend centres [list $inst $x $y]
  }
  lassign [centre [lmap item $centres {lrange $item 1 2}]] lane_x lane_y
  set lane_net [clock_buffer sample_clk_macro_lane_$lane sg13g2_buf_16 $macro_net {*}[off_macros $lane_x $lane_y]]
  set index 0
  foreach item $centres {
    lassign $item inst x y
    set leaf [clock_buffer sample_clk_macro_lane_${lane}_$index sg13g2_buf_8 $lane_net $x $y]
    foreach iterm [dict get $pins_by_macro $inst] {
      $iterm connect $leaf
    }
    puts [format "clock_tree: macro %s on sample_clk_macro_lane_%s_%d, %d clock pins" [$inst getName] $lane $index \
      [llength [dict get $pins_by_macro $inst]]]
    incr index
  }
}

# Move the macro branch's driver to its lanes
# Beside the port it drove about 570 fF of wire to both lanes and drew 107 uW through the one
# Via1 stack of its rail bay. At the centre of the lane buffers it drives two shorter wires,
# and the trunk runs that way to the root anyway.
set lane_points [lmap lane [dict keys $lanes] {pin_centre [[$block findInst sample_clk_macro_lane_${lane}_buffer] findITerm A]}]
lassign [off_macros {*}[centre $lane_points]] x y
[$block findInst sample_clk_macro_buffer] setLocation [expr {round($x)}] [expr {round($y)}]
puts [format "clock_tree: macro branch driver at (%.1f, %.1f) um" [expr {$x / $dbu}] [expr {$y / $dbu}]]

# Split a set of points into groups
# Each group holds at most limit points and spans at most span in either direction. A group with
# too many points is cut across its longer side into parts that each hold a whole number of full
# groups, so that the leaves fill up to the limit. A group that only spans too far is cut at the
# median of its longer side.
proc split_groups {items limit span} {
  set groups {}
  set pending [list $items]
  while {[llength $pending]} {
    set group [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] <= $limit && max($width, $height) <= $span} {
      lappend groups $group
      continue
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $group]
    set count [llength $sorted]
    set parts [expr {($count + $limit - 1) / $limit}]
    if {$parts > 1} {
      set half [expr {int(ceil($count * ($parts / 2) / double($parts)))}]
    } else {
      set half [expr {$count / 2}]
    }
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $groups
}

# Fold small groups into their neighbours
# A cut at the median of a short row of points leaves groups of one or two, and each then takes
# a leaf buffer of its own that drives almost nothing and runs early. Such a group joins the
# nearest group that has room, as long as the joined group spans at most twice the span.
proc merge_small_groups {groups limit span} {
  set large {}
  set small {}
  foreach group $groups {
    if {[llength $group] <= 2} {
      lappend small $group
    } else {
      lappend large $group
    }
  }
  set kept {}
  foreach group $small {
    lassign [centre $group] x y
    set best -1
    set best_distance 0
    set index 0
    foreach other $large {
      if {[llength $other] + [llength $group] <= $limit} {
        set joined [concat $other $group]
        set xs [lmap item $joined {lindex $item 0}]
        set ys [lmap item $joined {lindex $item 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {max($width, $height) <= 2 * $span && ($best < 0 || $distance < $best_distance)} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    if {$best < 0} {
      lappend kept $group
    } else {
      lset large $best [concat [lindex $large $best] $group]
    }
  }
  return [concat $large $kept]
}

# Drive each group by a buffer at its centre
# Items are {x y iterm}, and the result lists the new buffers' inputs the same way.
proc drive_groups {groups prefix master} {
  set block [ord::get_db_block]
  set nodes {}
  set index 0
  foreach group $groups {
    lassign [off_macros {*}[centre $group]] x y
    set net [clock_buffer ${prefix}_$index $master NULL $x $y]
    foreach item $group {
      [lindex $item 2] connect $net
    }
    set inst [$block findInst ${prefix}_${index}_buffer]
    lappend nodes [list $x $y [$inst findITerm A]]
    incr index
  }
  return $nodes
}

# Build a tree level by level
# Leaf buffers drive up to 8 registers, and buffers above them up to 4 buffers. A clock buffer
# draws its load's switching current from the one rail bay between two Metal4 straps that it
# sits in. Upper buffers with 8 loads drove up to 400 fF of wire spread over hundreds of microns,
# drew up to 107 uW and took the Via1 stacks of their bay to 90% of the current limit.
# Sinks are {x y iterm} and entries are {level x y iterm} for clock gates whose own subtrees
# end at that level. Every path from the top to a register passes the same number of stages.
# A clock gate with its buffer stands for two stages, since the gate's weak output and the wire
# to its buffer take about as long as one buffer stage.
proc build_levels {name sinks entries leaf_span {top_loads 4}} {
  set pool $sinks
  set level 0
  while {1} {
    foreach entry $entries {
      if {[lindex $entry 0] == $level} {
        lappend pool [lrange $entry 1 3]
      }
    }
    set pending 0
    foreach entry $entries {
      if {[lindex $entry 0] > $level} {
        incr pending
      }
    }
    if {[llength $pool] <= $top_loads && !$pending} {
      return [list $level $pool]
    }
    set span [expr {$level == 0 ? $leaf_span : 1e12}]
    set master [expr {$level == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    set groups [split_groups $pool [expr {$level == 0 ? 8 : 4}] $span]
    if {$level == 0} {
      set groups [merge_small_groups $groups 8 $span]
    }
    incr level
    set pool [drive_groups $groups ${name}_level${level} $master]
    puts "clock_tree: $name level $level, [llength $pool] buffers"
  }
}

# Gather the loads of a clock net
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[pin_centre $iterm] $iterm]
    }
  }
  return $loads
}

# Build the register trees
# A clock gate's registers get a subtree of their own, driven by a buffer beside the gate. The
# gate then joins the main tree at the level where its subtree ends, so that gated and free
# registers sit the same number of stages below the root. A leaf cluster spans at most a
# quarter of a lane's height and every net drives at most 8 loads, the kit's fanout limit.
set row_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_height [expr {max($row_height, [[$inst getMaster] getHeight])}]
  }
}
set lane_height [expr {([$core dy] - 4 * $row_height) / double($dbu) / 2 - $::env(MIDDLE_ROW_GAP) / 2.0}]
set leaf_span [expr {round($lane_height / 4.0 * $dbu)}]
puts [format "clock_tree: lane height %.1f um, leaf clusters up to %.1f um across" $lane_height [expr {$leaf_span / double($dbu)}]]

set free_sinks {}
set entries {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set gated [gated_net $inst]
  if {$gated eq ""} {
    lappend free_sinks [list {*}[pin_centre $iterm] $iterm]
    continue
  }
  set loads [clock_loads $gated]
  foreach item $loads {
    [lindex $item 2] disconnect
  }
  set gate_name [regsub -all {[\\.\[\]]+} [$inst getName] _]
  lassign [build_levels ${gate_name}_clock $loads {} $leaf_span] levels top

  # Move the gate to its registers
  # Placement puts a gate beside the logic of its enable. Its registers can lie across the
  # whole core, as the MBIST capture registers beside every macro do, and the wire from the gate
  # to its subtree then made those registers the latest of the tree. The gate moves to the centre
  # of its subtree, and only its enable wire grows.
  lassign [off_macros {*}[centre $top]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  set gate_box [$inst getBBox]
  set buffer_net [clock_buffer ${gate_name}_clock_top sg13g2_buf_16 $gated [$gate_box xMin] [$gate_box yMin]]
  foreach item $top {
    [lindex $item 2] connect $buffer_net
  }
  $iterm disconnect
  lappend entries [list [expr {$levels + 2}] {*}[pin_centre $iterm] $iterm]
  puts "clock_tree: gate [$inst getName], [llength $loads] registers, joins at level [expr {$levels + 2}]"
}
# The root takes up to 8 nodes. With the gates that release 2.0 adds, a limit of 4 left 5 to 8
# nodes at level 6, and the extra level cost every register about 0.3 ns of insertion.
lassign [build_levels sample_clk_tree $free_sinks $entries $leaf_span 8] levels top
foreach item $top {
  [lindex $item 2] connect $root
}
set sample_levels $levels
puts "clock_tree: sample_clk, [llength $free_sinks] free registers, $levels levels below the root"

# Build the APB clock tree
# A buffer beside the port drives the tree directly, since its registers lie at the east part.
set apb_net [[$block findBTerm apb_clk] getNet]
set apb_sinks [clock_loads $apb_net]
foreach item $apb_sinks {
  [lindex $item 2] disconnect
}
set apb_box [[lindex [[$block findBTerm apb_clk] getBPins] 0] getBBox]
lassign [build_levels apb_clk_tree $apb_sinks {} $leaf_span] levels top
lassign [off_macros {*}[centre $top]] x y
set apb_root [clock_buffer apb_clk_root sg13g2_buf_16 $apb_net $x $y]
foreach item $top {
  [lindex $item 2] connect $apb_root
}
puts "clock_tree: apb_clk, [llength $apb_sinks] registers, $levels levels below the root"

# Resize a buffer and estimate its nets again
# replace_cell leaves both nets without parasitics, and a net without them reads as no wire.
proc resize_clock_buffer {inst master} {
  replace_cell [get_cells [$inst getName]] $master
  foreach pin {A X} {
    est::estimate_parasitic_net [get_nets [[[$inst findITerm $pin] getNet] getName]]
  }
}

# Size the tree buffers to their loads
# Every tree buffer takes the smallest size whose loads see at most 0.16 ns of slew at the slow
# corner on placement estimates, from the leaves up, since a buffer's load holds the inputs of
# the buffers below it. Levels 3 and up and the gates' top buffers drive long wires, where a weak
# driver's delay follows the wire's length, so they are held to 0.08 ns to keep the skew and the
# insertion, and level 2 to 0.12 ns. On trial t10's global routes that bought back 0.039 ns of
# mean insertion for 0.21 mW on the estimate, where 0.08 ns at level 2 gave 0.063 ns for 0.81 mW. The MBIST engine's subtree takes the tighter target at every level, since its
# registers beside every macro are the latest of the tree, and its gate is closed outside an
# MBIST run, so its buffers draw no power on the workload. Sized at 8 and 16 throughout, release
# 1.2's buffers drew 8.7 mW of internal power for 6.8 mW of wire and pin switching. The port, trunk, root and macro branch buffers keep their
# sizes.
proc size_clock_buffers {targets} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set buffers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {_clock_top_buffer$} $name]} {
      lappend buffers [list 100 $inst]
    } elseif {[regexp {^(sample_clk_tree|apb_clk_tree|.*_clock)_level(\d+)_.*_buffer$} $name -> tree level]} {
      lappend buffers [list $level $inst]
    }
  }

  # Start from the largest size, so that each buffer sees the sharp edge of its parent
  set_propagated_clock [all_clocks]
  foreach item $buffers {
    set inst [lindex $item 1]
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
      resize_clock_buffer $inst sg13g2_buf_16
    }
  }

  # Shrink from the leaves up
  set sizes {}
  foreach item [lsort -integer -index 0 $buffers] {
    set inst [lindex $item 1]
    foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      if {[[$inst getMaster] getName] ne $master} {
        resize_clock_buffer $inst $master
      }
      set slew 0.0
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          get_property $pin arrival_max_rise
          set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
      }
      set level [expr {[regexp {^u_mbist_} [$inst getName]] ? 100 : [lindex $item 0]}]
      if {$slew <= [lindex $targets [expr {min($level, 3) - 1}]]} {
        break
      }
    }
    dict incr sizes $master
  }
  return $sizes
}

set clock_slew_targets {0.16 0.12 0.08}
puts "clock_tree: sized [size_clock_buffers $clock_slew_targets]"

# Balance the register tree
# Each node keeps its level, but may move to another parent one level up, so that the mean
# arrival at the registers below it comes closest to the mean of all registers. A clock gate may
# move to a parent at any level above it, since its own subtree can be far slower than a
# buffer's. Parents take at most 4 loads, the root 8, and lie within a fifth of the core's width,
# or two fifths for a gate. In a trial without that reach for gates, a level 5 buffer took the
# lane A realign gate from 1,300 um away and drove 406 fF. Two rounds on estimated wires take
# most of the difference left by unequal wire lengths and by the clock gates.
proc node_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output [expr {[regexp {lgcp} [$master getName]] ? [$inst findITerm GCLK] : [$inst findITerm X]}]
    if {[string match sg13g2_buf_* [$master getName]] || [regexp {lgcp} [$master getName]]} {
      if {[$output getNet] eq "NULL"} {
        error "clock_tree: [$inst getName] drives nothing"
      }
      lappend registers {*}[node_registers [$output getNet]]
    } else {
      lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $registers
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc node_pin {inst side} {
  set gate [regexp {lgcp} [[$inst getMaster] getName]]
  if {$side eq "input"} {
    return [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
  }
  return [$inst findITerm [expr {$gate ? "GCLK" : "X"}]]
}

proc balance_tree {levels nodes_by_level reach} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target [mean_arrival [node_registers [$block findNet sample_clk_root]]]
  set moved 0
  for {set level [expr {$levels - 1}]} {$level >= 1} {incr level -1} {
    set parents {}
    set upper {}
    for {set above [expr {$level + 1}]} {$above <= $levels} {incr above} {
      foreach inst [dict get $nodes_by_level $above] {
        if {[regexp {lgcp} [[$inst getMaster] getName]]} {
          continue
        }
        set output [node_pin $inst output]
        set net [$output getNet]
        set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
        set parent [list $net [get_property $pin arrival_max_rise] {*}[pin_centre $output] [llength [$net getITerms]]]
        if {$above == $level + 1} {
          dict set parents [$inst getName] $parent
        }
        dict set upper [$inst getName] $parent
      }
    }
    foreach inst [dict get $nodes_by_level $level] {
      set input [node_pin $inst input]
      set gate [regexp {lgcp} [[$inst getMaster] getName]]
      set candidates [expr {$gate ? $upper : $parents}]
      set output [node_pin $inst output]
      set registers [node_registers [$output getNet]]
      if {![llength $registers] || [llength [[$input getNet] getITerms]] <= 2} {
        continue
      }
      set here [get_property [get_pins "[$inst getName]/[[$input getMTerm] getName]"] arrival_max_rise]
      set below [expr {[mean_arrival $registers] - $here}]
      lassign [pin_centre $input] x y
      set best {}
      dict for {name parent} $candidates {
        lassign $parent net arrival px py loads
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double([$block getDbUnitsPerMicron])}]
        set room [expr {$name eq "sample_clk_root_buffer" ? 9 : 5}]
        if {$distance > ($gate ? 2 * $reach : $reach) || ($loads >= $room && $net ne [$input getNet])} {
          continue
        }
        set cost [expr {abs($arrival + 0.0002 * $distance + $below - $target) + 0.0001 * $distance}]
        if {$best eq "" || $cost < [lindex $best 1]} {
          set best [list $name $cost]
        }
      }
      if {$best eq ""} {
        continue
      }
      set parent [dict get $candidates [lindex $best 0]]
      if {[lindex $parent 0] ne [$input getNet]} {
        $input disconnect
        $input connect [lindex $parent 0]
        set parent [lreplace $parent 4 4 [expr {[lindex $parent 4] + 1}]]
        dict set upper [lindex $best 0] $parent
        if {[dict exists $parents [lindex $best 0]]} {
          dict set parents [lindex $best 0] $parent
        }
        incr moved
      }
    }
  }
  return [list $target $moved]
}

set nodes_by_level [dict create]
for {set level 1} {$level <= $sample_levels} {incr level} {
  dict set nodes_by_level $level {}
}
foreach inst [$block getInsts] {
  if {[regexp {^sample_clk_tree_level(\d+)_\d+_buffer$} [$inst getName] -> level]} {
    dict lappend nodes_by_level $level $inst
  }
}
foreach entry $entries {
  dict lappend nodes_by_level [lindex $entry 0] [[lindex $entry 3] getInst]
}
dict set nodes_by_level [expr {$sample_levels + 1}] [list [$block findInst sample_clk_root_buffer]]
set reach [expr {[$core dx] / double($dbu) / 5}]
foreach round {1 2} {
  lassign [balance_tree [expr {$sample_levels + 1}] $nodes_by_level $reach] target moved
  puts [format "clock_tree: balance round %d, mean register arrival %.3f ns, %d nodes moved" $round $target $moved]
}

# Split heavy clock drivers
# A clock buffer draws its load's switching current from the rail bay it sits in. In an earlier
# run single buffers that drove 300 to 400 fF drew up to 107 uW and took the Via1 stacks of
# their bay to 90% of the current limit. A buffer whose estimated load is above 200 fF at the slow
# corner therefore hands the far half of its loads to a copy at their centre, driven from the
# same net, in two passes. A copy of a buffer fed by the port, by a clock gate or by the trunk
# stands two strap pitches east of the original instead, and a second copy of the same buffer
# two more, since a copy far away would hang a long wire on the port, on the gate's weak output
# or on the trunk, and two copies in one rail bay would draw twice the current through its stacks.
# A gate's top buffer is never split, since each copy would hang on the gate's weak output. In a
# trial three copies of the MBIST gate's top buffer put 100 fF on the gate, whose edge then came
# 0.65 ns late, and its registers were the latest of the tree. The two trunk buffers are never
# split either, and the root's copies stand in a row east of the root, two strap pitches apart, so
# that the trunk's far end stays short.
proc split_heavy_drivers {limit {pattern {^(sample_clk|apb_clk|.*_clock_).*_buffer$}}} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set heavy {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set near [expr {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] \
      || [regexp {^sample_clk_root} [$inst getName]]}]
    set net [[$inst findITerm X] getNet]
    set load [sta::Net_capacitance [sta::find_net [$net getName]] [sta::find_scene slow] max]
    set loads [clock_loads $net]
    if {$load > $limit && [llength $loads] >= 2 && ![regexp {_clock_top|^sample_clk_trunk} [$inst getName]]} {
      lappend heavy [list $inst $net $loads $near]
    }
  }
  foreach item $heavy {
    lassign $item inst net loads near
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
    set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set name [regsub {_buffer$} [$inst getName] {}]_split
    set copies 1
    while {[$block findNet $name] ne "NULL"} {
      append name _1
      incr copies
    }
    if {$near && [regexp {^sample_clk_root} [$inst getName]]} {
      set pitches [llength [lsearch -all -regexp [lmap item [$block getInsts] {$item getName}] {^sample_clk_root.*_buffer$}]]
      lassign [[$block findInst sample_clk_root_buffer] getLocation] x y
      lassign [off_macros [expr {$x + round($pitches * 2 * $::env(PDN_METAL4_PITCH) * [$block getDbUnitsPerMicron])}] $y] x y
    } elseif {$near} {
      lassign [$inst getLocation] x y
      lassign [off_macros [expr {$x + round($copies * 2 * $::env(PDN_METAL4_PITCH) * [$block getDbUnitsPerMicron])}] $y] x y
    } else {
      lassign [off_macros {*}[centre $far]] x y
    }
    set copy [clock_buffer $name [[$inst getMaster] getName] [[$inst findITerm A] getNet] $x $y]
    foreach load $far {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $copy
    }
  }
  return [llength $heavy]
}

foreach pass {1 2} {
  set split [split_heavy_drivers 200e-15]
  puts "clock_tree: split pass $pass, $split drivers above 200 fF"
}

# Size the copies
puts "clock_tree: sized [size_clock_buffers $clock_slew_targets]"

# Balance again with the copies
# Each copy stands at the level of the buffer that it was split from.
foreach inst [$block getInsts] {
  if {[regexp {^sample_clk_tree_level(\d+)_\d+_split[_\d]*_buffer$} [$inst getName] -> level]} {
    dict lappend nodes_by_level $level $inst
  }
}
lassign [balance_tree [expr {$sample_levels + 1}] $nodes_by_level $reach] target moved
puts [format "clock_tree: balance after the split, mean register arrival %.3f ns, %d nodes moved" $target $moved]

# Size the moved nodes' parents
puts "clock_tree: sized [size_clock_buffers $clock_slew_targets]"

# Place the trunk's middle buffer
# The root's copies and the macro branch add their wires to the middle buffer's load, which read
# 301 fF on global routes in a trial with the buffer halfway, against 131 fF on the port's
# buffer. The middle buffer therefore takes the site along the trunk, two strap pitches apart, at
# which the larger of the two loads is least on placement estimates.
proc driver_load {inst} {
  set net [[$inst findITerm X] getNet]
  est::estimate_parasitic_net [get_nets [$net getName]]
  return [sta::Net_capacitance [sta::find_net [$net getName]] [sta::find_scene slow] max]
}

set port_buffer [$block findInst sample_clk_trunk_buffer]
set middle_buffer [$block findInst sample_clk_trunk_middle_buffer]
lassign [centre [lmap item [clock_loads [[$middle_buffer findITerm X] getNet]] {lrange $item 0 1}]] load_x load_y
set best {}
for {set x [lindex [$port_buffer getLocation] 0]} {$x < $load_x} {set x [expr {$x + round(2 * $::env(PDN_METAL4_PITCH) * $dbu)}]} {
  lassign [off_macros $x $middle_y] site_x site_y
  $middle_buffer setLocation [expr {round($site_x)}] [expr {round($site_y)}]
  set loads [list [driver_load $port_buffer] [driver_load $middle_buffer]]
  if {$best eq "" || [tcl::mathfunc::max {*}$loads] < [lindex $best 0]} {
    set best [list [tcl::mathfunc::max {*}$loads] $site_x $site_y {*}$loads]
  }
}
lassign $best largest middle_x middle_y port_load middle_load
$middle_buffer setLocation [expr {round($middle_x)}] [expr {round($middle_y)}]
puts [format "clock_tree: trunk's middle buffer at (%.1f, %.1f) um, %.0f fF, the port's buffer %.0f fF" \
  [expr {$middle_x / $dbu}] [expr {$middle_y / $dbu}] [expr {$middle_load * 1e15}] [expr {$port_load * 1e15}]]

# Share the root's loads with its copies
# The balance hangs nodes back on the root, which then drove 461 fF on global routes in one run,
# against its bound of 400 fF, while each of its three copies drove one node. A tree node moves
# from the most loaded of the root's buffers to the least loaded, the node nearest to that buffer
# first, as long as the move lowers the larger of the two loads.
set root_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^sample_clk_root.*_buffer$} [$inst getName]]} {
    lappend root_buffers $inst
  }
}
set shared 0
while {[llength $root_buffers] > 1 && $shared < 8} {
  set sorted [lsort -real -index 1 [lmap inst $root_buffers {list $inst [driver_load $inst]}]]
  lassign [lindex $sorted 0] light light_load
  lassign [lindex $sorted end] heavy heavy_load
  lassign [$light getLocation] light_x light_y
  set nearest {}
  foreach load [clock_loads [[$heavy findITerm X] getNet]] {
    lassign $load x y iterm
    if {![string match sample_clk_tree_level* [[$iterm getInst] getName]]} {
      continue
    }
    set distance [expr {abs($x - $light_x) + abs($y - $light_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $iterm]
    }
  }
  if {$nearest eq ""} {
    break
  }
  set iterm [lindex $nearest 1]
  $iterm disconnect
  $iterm connect [[$light findITerm X] getNet]
  if {max([driver_load $heavy], [driver_load $light]) >= $heavy_load} {
    $iterm disconnect
    $iterm connect [[$heavy findITerm X] getNet]
    break
  }
  incr shared
}
puts [format "clock_tree: %d nodes moved among the root's %d buffers, loads %s fF" $shared [llength $root_buffers] \
  [join [lmap inst $root_buffers {format %.0f [expr {[driver_load $inst] * 1e15}]}] " "]]

# Report the leaf fill
set fill {}
foreach inst [$block getInsts] {
  if {![regexp {_level1_\d+_buffer$} [$inst getName]]} {
    continue
  }
  set loads [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
  dict incr fill $loads
}
set leaves [tcl::mathop::+ {*}[dict values $fill]]
set total 0
dict for {loads count} $fill {
  incr total [expr {$loads * $count}]
}
puts [format "clock_tree: %d leaf buffers, %.2f clock pins each" $leaves [expr {$total / double($leaves)}]]
foreach loads [lsort -integer [dict keys $fill]] {
  puts [format "clock_tree: %5d leaves with %d loads" [dict get $fill $loads] $loads]
}
