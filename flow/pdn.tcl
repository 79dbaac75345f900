# Power grid

# Read the floorplan unless a block is loaded
# scripts/grid_estimate.tcl sources this file on a routed block whose supply wiring it has
# removed, so the stage databases are read and written only when no block is loaded.
set stage [expr {[ord::get_db_block] eq "NULL"}]
if {$stage} {
  set_thread_count $::env(THREADS)
  read_db $::env(BUILD)/2_1_floorplan.odb
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Straps come in VDD and VSS pairs spread evenly over the core, with the first strap centred a
# quarter pitch from the core edge.
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

proc even_pitch {length pairs} {
  return [format %.2f [expr {round($length / $pairs / 0.04) * 0.04}]]
}

proc quarter_offset {pitch} {
  return [format %.3f [expr {$pitch / 4}]]
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal4 and Metal5 straps
# The Metal4 width is set by the stacked vias to the rails, not by the drop. A 4.4 um strap meets
# a rail with an 11-cut stack, and at the stricter reading of the Via1 limit a cut may carry
# 10.1 uA at 1.25 times the power. The stack then carries 111 uA, enough for the 25.2 um of rail
# it feeds in rows that draw up to 4.4 uA per um.
set metal4_width 4.4

# Take the pitch from PDN_METAL4_PITCH
# Releases up to 1.2 have 25.2 um, release 2.0 has 18.9 um. At 18.9 um every cell lies within
# 9.45 um of a stack of each net instead of 12.6 um. In the release-2.0 run at 25.2 um one Via1
# stack beside the macro branch's driver reached 82.9% of the limit at 1.25 times the power, and
# the same layout's grid estimate at 18.9 um gave 59.9% at worst.
set metal4_pitch $::env(PDN_METAL4_PITCH)
add_pdn_stripe -grid core -layer Metal4 -width $metal4_width -pitch $metal4_pitch \
  -offset [quarter_offset $metal4_pitch]

# Metal5 is as wide as Metal4, so a Via4 array between them has 81 cuts instead of the 54 of a
# 3 um strap. In a lane the Metal4 straps carry a large share of the current that runs along
# TopMetal1, and where they end at a macro halo or meet a tap's current they hand it to Metal5
# through one array beside the landing. With 3 um straps such arrays reached 105.2% of the limit
# in the clean run.
set metal5_width 4.4
set metal5_pitch 25.2
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [quarter_offset $metal5_pitch]

# TopMetal1 and TopMetal2 straps
# These two layers carry most of the drop from the taps at the north and south edges, and twelve
# pairs of each keep the drop near 0.7% at the estimated power.
set top1_width 10.0
set top1_pitch [even_pitch $core_width 12]
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
  -offset [quarter_offset $top1_pitch]

# Add a narrower pair between each two pairs
# The extra straps halve the distance between landings and take a larger part of the current
# in the lanes off the Metal4 straps. They lie half way between the tapped straps, so the taps
# keep their places.
set top1_extra_width 6.0
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_extra_width -pitch $top1_pitch \
  -offset [expr {2 * [quarter_offset $top1_pitch]}] -starts_with POWER

# TopMetal2 straps are 10 um wide, so the VDD and VSS straps keep far more than the 5 um that
# TM2.bR asks of wide lines running side by side.
set top2_width 10.0
set top2_pitch [even_pitch $core_height 12]
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch \
  -offset [quarter_offset $top2_pitch]

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# Metal5 straps cross each macro and meet its VDD!, VDDARRAY! and VSS! strips on Metal4. At a
# 16.8 um pitch at least two VDD straps cross the VDD! band along the pin edge. The core grid
# stops 10 um from the macro, inside the placement halo, so the first cell row keeps its vias.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 16.8 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Build the grid
# Strap ends are kept, because trimming would pull the TopMetal1 straps back from the core
# edge where the taps land.
pdngen -skip_trim

proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc containing {boxes x y} {
  foreach box $boxes {
    if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
      return $box
    }
  }
  return ""
}

proc cut_count {via} {
  set cuts 0
  foreach part [$via getBoxes] {
    if {[[$part getTechLayer] getType] eq "CUT"} {
      incr cuts
    }
  }
  return $cuts
}

# Find the Via4 arrays of the core grid
# Returns the first full array and the first short one with its two straps.
proc via4_crossings {net} {
  global tech
  set metal4 [$tech findLayer Metal4]
  set metal5 [$tech findLayer Metal5]
  set straps4 [strap_boxes $net $metal4]
  set straps5 [strap_boxes $net $metal5]
  set full ""
  set short ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [$via getBottomLayer] ne $metal4 || [$via getTopLayer] ne $metal5} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set strap4 [containing $straps4 $x $y]
      set strap5 [containing $straps5 $x $y]
      if {$strap4 eq "" || $strap5 eq ""} {
        continue
      }
      if {[$box getDX] == [$strap4 getDX] && [$box getDY] == [$strap5 getDY]} {
        if {$full eq ""} {
          set full $via
        }
      } elseif {$short eq ""} {
        set short [list $box $strap4 $strap5]
      }
    }
  }
  return [list $full $short]
}

# Complete short Via4 arrays
# In the channels between macros a Metal5 strap of the core grid can end at a macro halo across
# a Metal4 strap that ends at the other halo. pdngen then puts only the cuts of the small overlap,
# and the current of the TopMetal1 strap above the channel crowds into them. Both straps are
# drawn out to the full crossing, which gets a full array.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  while 1 {
    lassign [via4_crossings $net] full short
    if {$short eq ""} {
      break
    }
    if {$full eq ""} {
      error "pdn: $net_name has no full Via4 array to copy"
    }
    lassign $short box strap4 strap5
    set size [$full getBBox]
    if {[$size getDX] != [$strap4 getDX] || [$size getDY] != [$strap5 getDY]} {
      error "pdn: the full Via4 array of $net_name does not fit the straps at [$box xMin] [$box yMin]"
    }
    set old_cuts [cut_count [$box getBlockVia]]
    set x1 [$strap4 xMin]
    set x2 [$strap4 xMax]
    set y1 [$strap5 yMin]
    set y2 [$strap5 yMax]
    set metal4 [list [$strap4 getSWire] [$strap4 getTechLayer] \
      $x1 [expr {min([$strap4 yMin], $y1)}] $x2 [expr {max([$strap4 yMax], $y2)}]]
    set metal5 [list [$strap5 getSWire] [$strap5 getTechLayer] \
      [expr {min([$strap5 xMin], $x1)}] $y1 [expr {max([$strap5 xMax], $x2)}] $y2]
    set swire [$box getSWire]
    foreach shape [list $box $strap4 $strap5] {
      odb::dbSBox_destroy $shape
    }
    foreach strap [list $metal4 $metal5] {
      odb::dbSBox_create {*}$strap STRIPE
    }
    odb::dbSBox_create $swire $full [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
    puts [format "via4 %s at (%.2f, %.2f) um: %d cuts made %d" $net_name \
      [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}] $old_cuts \
      [cut_count $full]]
  }
}

# Supply taps
# A tap is a 20 um wide TopMetal2 pin in the margin between the die edge and the core, centred
# on the TopMetal1 strap of its net that lies nearest to the tap's place. The chip's core ring
# lands on these pins, the only supply pins of the block. From the pin a TopMetal2 stub runs
# into the core up to the first TopMetal2 strap of its own net, and a strap of the other net in
# its way is cut 5 um either side of the stub. The stub has no vias to the TopMetal1 strap
# below it, so the tap's current spreads on TopMetal2 first instead of crowding into the
# Metal5 straps under that one TopMetal1 strap.
set die [$block getDieArea]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set tap_width [expr {round(20.0 * $dbu)}]
set tap_gap [expr {round(5.0 * $dbu)}]

proc add_tap {net_name edge fraction} {
  global block dbu die core top_metal1 top_metal2 tap_width tap_gap
  set net [$block findNet $net_name]
  set north [expr {$edge eq "north"}]
  set outer [expr {$north ? [$die yMax] : [$die yMin]}]
  set inner [expr {$north ? [$core yMax] : [$core yMin]}]

  # Pick the nearest full-width strap
  set target [expr {[$core xMin] + $fraction * [$core dx]}]
  set strap {}
  foreach box [strap_boxes $net $top_metal1] {
    if {[$box getDX] != round($::top1_width * $dbu)} {
      continue
    }
    if {[$box yMax] < [$core yMax] && $north || [$box yMin] > [$core yMin] && !$north} {
      continue
    }
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target)}]
    if {$strap eq "" || $distance < $nearest} {
      set strap $box
      set nearest $distance
    }
  }
  if {$strap eq ""} {
    error "pdn: no TopMetal1 strap of $net_name reaches the $edge edge"
  }
  set centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
  set x1 [expr {$centre - $tap_width / 2}]
  set x2 [expr {$centre + $tap_width / 2}]

  # Find the first own strap
  # Straps are taken in order from the edge, and those of the other net are cut.
  set crossed {}
  foreach other [$block getNets] {
    if {[$other getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach box [strap_boxes $other $top_metal2] {
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > [$core yMin] && [$box yMin] < [$core yMax]} {
        lappend crossed [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $outer)}] $box $other]
      }
    }
  }
  set reach {}
  set cut_straps 0
  foreach item [lsort -real -index 0 $crossed] {
    lassign $item distance box other
    if {$other eq $net} {
      set reach $box
      break
    }
    incr cut_straps
    set swire [$box getSWire]
    set left [list [$box xMin] [$box yMin] [expr {$x1 - $tap_gap}] [$box yMax]]
    set right [list [expr {$x2 + $tap_gap}] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbSBox_destroy $box
    foreach part [list $left $right] {
      odb::dbSBox_create $swire $top_metal2 {*}$part STRIPE
    }
  }
  if {$reach eq ""} {
    error "pdn: no TopMetal2 strap of $net_name above the $edge tap at [expr {$target / $dbu}] um"
  }
  set far [expr {$north ? [$reach yMin] : [$reach yMax]}]

  # Add the pin and the stub
  set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
  odb::dbBox_create $bpin $top_metal2 $x1 [expr {min($outer, $inner)}] $x2 [expr {max($outer, $inner)}]
  $bpin setPlacementStatus FIRM
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $top_metal2 $x1 [expr {min($outer, $far)}] $x2 [expr {max($outer, $far)}] STRIPE

  puts [format "tap %s %s at x %.2f um, %.2f um wide, stub %.2f um, %d straps cut" \
    $net_name $edge [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($x2 - $x1) / double($dbu)}] \
    [expr {abs($far - $outer) / double($dbu)}] $cut_straps]
}

# Add supply pins
foreach {net_name type} {VDD POWER VSS GROUND} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
}

# Place taps
# Each rail has three taps on the north edge and two on the south edge, each on the strap
# nearest to an even share of the edge. The east VDD tap on the north edge moves from 0.8333 to
# 0.9 of the edge. At 0.8333 it landed beside the east edge of a trace bank that reaches the core
# top, where the core's Metal5 straps run on one side only, and a single Via4 array took 92.5%
# of its limit. At 0.9 the core grid surrounds the landing.
foreach {net_name north_taps} {VDD {0.1667 0.5 0.9} VSS {0.1667 0.5 0.8333}} {
  foreach fraction $north_taps {
    add_tap $net_name north $fraction
  }
  foreach fraction {0.25 0.75} {
    add_tap $net_name south $fraction
  }
}

# Check and save
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
if {$stage} {
  write_db $::env(BUILD)/2_2_pdn.odb
}
