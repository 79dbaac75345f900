# Floorplan check

set out $::env(BUILD)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Check flow settings
puts "checking flow settings"
if {$::env(CORE_WIDTH) != 2010.24 || $::env(CORE_HEIGHT) != 1341.90} {
  fail "core is $::env(CORE_WIDTH) x $::env(CORE_HEIGHT) um, not the frozen 2010.24 x 1341.90 um"
}
if {$::env(MACRO_HALO) < 20 || $::env(MACRO_HALO) > 40} {
  fail "MACRO_HALO is $::env(MACRO_HALO) um, outside 20 to 40 um"
}
foreach variable {SIGNAL_LAYERS CLOCK_LAYERS} {
  if {[lindex [split $::env($variable) -] end] ne "TopMetal1"} {
    fail "$variable is $::env($variable), whose top is not TopMetal1"
  }
}

# Check utilization at the floorplan
# Each flop counts at the area of its scan equivalent, as the floorplan sized the core.
puts "checking utilization of 2_1_floorplan.odb"
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $out/2_1_floorplan.odb
set block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
    set master [$floorplan findMaster sg13g2_s$flop]
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "  utilization %.1f%%, core %.2f x %.2f um" $utilization \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
if {abs($utilization - 56.0) > 2.0} {
  fail [format "utilization at the floorplan is %.1f%%, not 56 +-2%%" $utilization]
}
set aspect [expr {[$core dx] / double([$core dy])}]
if {abs($aspect - 1.5) > 0.01} {
  fail [format "core aspect is %.3f, not 1.5" $aspect]
}

# Read the placed design
puts "checking 3_place.odb"
read_db $out/3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Check macro rows and orientation
# Each macro's signal pins must face the lane beside its row: R0 rows face south, MX rows north.
puts "checking macro rows and orientation"
set expected {
  north R0 {u_lane_a.u_delay.* u_lane_a.*g_bank?0?.g_stream?0?.* u_lane_a.*g_bank?1?.g_stream?0?.*}
  upper MX {u_lane_a.*g_bank?0?.g_stream?1?.* u_lane_a.*g_bank?1?.g_stream?1?.*}
  lower R0 {u_lane_b.*g_bank?0?.g_stream?1?.* u_lane_b.*g_bank?1?.g_stream?1?.* u_event_queue.*}
  south MX {u_lane_b.u_delay.* u_lane_b.*g_bank?0?.g_stream?0?.* u_lane_b.*g_bank?1?.g_stream?0?.*}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 11} {
  fail "[llength $macros] macros, not 11"
}
set grid [[$db getTech] getManufacturingGrid]
set row_tops {}
foreach {row orientation patterns} $expected {
  set previous_x ""
  set row_y {}
  foreach pattern $patterns {
    set found {}
    foreach inst $macros {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      fail "[llength $found] macros match $pattern"
      continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      fail "$name is [$inst getOrient], not $orientation"
    }
    if {![$inst isFixed]} {
      fail "$name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
    if {$previous_x ne "" && [$box xMin] <= $previous_x} {
      fail "$name is not east of the macro before it in the $row row"
    }
    set previous_x [$box xMax]

    # Find the side of the signal pins
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set pin_y [expr {$pin_y + ([$geometry yMin] + [$geometry yMax]) / 2.0}]
          incr pins
        }
      }
    }
    set master_height [[$inst getMaster] getHeight]
    set pin_y [expr {$pin_y / $pins}]
    set faces_south [expr {$pin_y < $master_height / 2.0}]
    if {[$inst getOrient] eq "MX"} {
      set faces_south [expr {!$faces_south}]
    }
    set wanted_south [expr {$orientation eq "R0"}]
    if {$faces_south != $wanted_south} {
      fail "$name has its pins on the wrong side"
    }
    lappend row_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict set row_centres $row [expr {[llength $row_y] ? [tcl::mathop::+ {*}$row_y] / [llength $row_y] : 0}]
}
set order [lsort -integer -decreasing [dict values $row_centres]]
if {$order ne [dict values $row_centres]} {
  fail "macro rows are not in the order north, upper, lower, south"
}

# Check overlaps and halos
puts "checking halos and overlaps"
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      fail "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax] && [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
      incr inside
    }
  }
}
if {$inside} {
  fail "$inside cells lie within a macro halo"
}

# Check pin sides
puts "checking pin sides"
set sides {
  west  {sample_clk sample_rst_n adc_*}
  east  {trig_out readout_*}
  north {apb_*}
  south {pps_in test_*}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    fail "port $name has no side"
    continue
  }
  set box [$bterm getBBox]
  switch $side {
    west  { set placed [expr {[$box xMin] == [$die xMin]}] }
    east  { set placed [expr {[$box xMax] == [$die xMax]}] }
    north { set placed [expr {[$box yMax] == [$die yMax]}] }
    south { set placed [expr {[$box yMin] == [$die yMin]}] }
  }
  if {!$placed} {
    fail "port $name is not on the $side edge"
  }
  if {$side eq "north" && [$box xMin] < ([$die xMin] + [$die xMax]) / 2} {
    fail "port $name is not on the east part of the $side edge"
  }
}

# Check routing layers
puts "checking routing layers"
set tech [$db getTech]
set top [[$tech findLayer TopMetal1] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top} {
  fail "the top routing layer is level [$block getMaxRoutingLayer], not TopMetal1"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        fail "port [$bterm getName] lies on [[$box getTechLayer] getName]"
      }
    }
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
