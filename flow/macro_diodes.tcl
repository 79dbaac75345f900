# Antenna diodes at the SRAM macros
#
# The macros' abstracts state the gate area of each input pin but not the metal inside the
# macro, so check_antennas cannot see a net that crosses a macro's edge as the GDS has it: the
# macro's own wire adds to the wire outside, and a diode counts only from the metal that joins
# it. Every input pin of a macro therefore gets a diode of its own just outside the halo,
# and every gate that a macro output drives gets one beside it. The diodes are placed before
# global routing, so that the first routes of each net already take them in, and each repair that changes a net at a macro is followed by protect_macro_pins
# again, which adds what the change left without a diode. A diode is counted for a pin only
# within the reach below, from the pin to the diode's centre, and serves one pin only.

set ::macro_diode_master sg13g2_antennanp
# Reach of a pin's diode, in um: the halo, the rows held beside the pins and legalization
set ::macro_diode_reach [expr {$::env(MACRO_HALO) + 30.0}]
# Reach of a driven gate's diode, in um: legalization moves a few diodes by up to 40 um
# where the rows beside the gate are full
set ::load_diode_reach 50.0

# Points that need a diode
# Returns a list of {net x y reach clock what}, in database units, one for each macro input
# pin with a net and each gate input that a macro output drives.
proc macro_diode_points {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(($::env(MACRO_HALO) + 1) * $dbu)}]
  set points {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
      }
      set clock [expr {[$net getSigType] eq "CLOCK"}]
      if {[$mterm getIoType] eq "INPUT"} {
        # The diode's place lies outside the halo, straight out from the pin's edge
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
          [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
        set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
        switch $side {
          0 { set y [expr {[$box yMin] - $halo}] }
          1 { set y [expr {[$box yMax] + $halo}] }
          2 { set x [expr {[$box xMin] - $halo}] }
          3 { set x [expr {[$box xMax] + $halo}] }
        }
        lappend points [list $net $x $y [expr {$::macro_diode_reach * $dbu}] $clock \
          "[$inst getName]/[$mterm getName]"]
      } else {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [[$load_inst getMaster] isBlock] \
              || [[$load_inst getMaster] getName] eq $::macro_diode_master} {
            continue
          }
          set pin [$load getBBox]
          lappend points [list $net [expr {([$pin xMin] + [$pin xMax]) / 2}] \
            [expr {([$pin yMin] + [$pin yMax]) / 2}] [expr {$::load_diode_reach * $dbu}] $clock \
            "[$load_inst getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }
  return $points
}

# Centre of an instance
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Add the diodes that are missing
# Existing diodes on a net are matched to its points, nearest first, and each matched diode is
# made FIRM, so that legalization after later repairs cannot push it away from its pin where the
# rows beside a macro fill up; the new diodes are legalized by the caller. With add at 0 nothing is
# changed and the points without a diode are only counted. The report lists each point with the
# distance to its diode, or 'none'. Clock nets get new diodes only where clocks is 1, since the
# timing ECO keeps the clock wires as the tree stage left them. Returns the number of points
# still without a diode.
proc protect_macro_pins {report {add 1} {clocks 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]

  # Number new diodes after the highest one so far
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^macro_diode_(\d+)$} [$inst getName] -> number] && $number >= $index} {
      set index [expr {$number + 1}]
    }
  }

  # Group the points by net
  set by_net {}
  foreach point [macro_diode_points] {
    dict lappend by_net [[lindex $point 0] getName] $point
  }

  set file [open $report w]
  puts $file [format "%-70s %-10s %s" "pin" "distance" "diode"]
  set added 0
  set missing 0
  set total 0
  set farthest 0
  dict for {name points} $by_net {
    set net [lindex $points 0 0]
    # Diodes already on the net
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::macro_diode_master} {
        dict set diodes [$inst getName] [inst_centre $inst]
      }
    }
    # Pairs of point and diode within reach, nearest first
    set pairs {}
    set index_point 0
    foreach point $points {
      lassign $point - x y reach
      dict for {diode centre} $diodes {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance <= $reach} {
          lappend pairs [list $distance $index_point $diode]
        }
      }
      incr index_point
    }
    set served {}
    set used {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance index_point diode
      if {[dict exists $served $index_point] || [dict exists $used $diode]} {
        continue
      }
      dict set served $index_point [list $diode $distance]
      dict set used $diode 1
    }
    # New diodes for the rest
    set index_point 0
    foreach point $points {
      lassign $point - x y reach clock what
      incr total
      if {[dict exists $served $index_point]} {
        lassign [dict get $served $index_point] diode distance
        set inst [$block findInst $diode]
        if {$add && [$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus FIRM
        }
        set farthest [expr {max($farthest, $distance)}]
        puts $file [format "%-70s %-10.2f %s" $what [expr {double($distance) / $dbu}] $diode]
      } elseif {$add && (!$clock || $clocks)} {
        set diode [odb::dbInst_create $block $master macro_diode_$index]
        incr index
        [$diode findITerm A] connect $net
        set left [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set bottom [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $diode setLocation $left $bottom
        $diode setPlacementStatus PLACED
        incr added
        puts $file [format "%-70s %-10s %s" $what new [$diode getName]]
      } else {
        incr missing
        puts $file [format "%-70s %-10s %s" $what none -]
      }
      incr index_point
    }
  }
  close $file
  puts [format "macro diodes: %d pins and driven gates, %d diodes added, %d without a diode, farthest diode %.1f um" \
    $total $added $missing [expr {double($farthest) / $dbu}]]
  return $missing
}
