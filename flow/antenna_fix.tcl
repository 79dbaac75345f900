# Antenna repair from the strict antenna check
#
# Reads the gates that the strict check found over the limit (reports/6_antenna_check/gates.txt,
# the centre of each gate polygon in um), finds the cell input that each belongs to and puts a
# new diode beside that input, so that the route can join the diode to the gate on low metal.
# On a net that already has 8 loads, a diode of the net that serves no macro pin is moved there
# instead where there is one, which keeps the load count. Nets that then exceed the fanout limit
# are split, and the changes are placed and routed as in the ECO.

source flow/eco_procs.tcl

set out $::env(BUILD)
set reports $out/reports

read_modes $out/6_final.odb 6_final
keep_clock_trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::macro_diode_master]

# Gates over the limit
set gates {}
set file [open $reports/6_antenna_check/gates.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line x y ratio rule level cell
  if {$cell ne $::env(DESIGN)} {
    error "antenna: a gate at ($x, $y) lies in cell $cell, whose place in the design is not known"
  }
  lappend gates [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $ratio $level]
}
close $file

# Cell input of a gate
# The cell whose outline holds the gate, and of its inputs the one whose pin shapes lie nearest
# to the gate's centre.
proc gate_input {x y} {
  set best ""
  set best_distance -1
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $name] || $name eq $::macro_diode_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set dx [expr {max([$pin xMin] - $x, 0, $x - [$pin xMax])}]
      set dy [expr {max([$pin yMin] - $y, 0, $y - [$pin yMax])}]
      if {$best_distance < 0 || $dx + $dy < $best_distance} {
        set best $iterm
        set best_distance [expr {$dx + $dy}]
      }
    }
  }
  return $best
}

set record [record_layout]
remove_fillers
global_route -start_incremental

# Give each input a diode
# The two gates of one input (its n and p transistors) name the same input once.
set done {}
set moved 0
set added 0
set index 0
while {[$block findInst strict_diode_$index] ne "NULL"} {
  incr index
}
set log [open $reports/6_antenna_diodes.txt w]
puts $log [format "%-60s %-24s %8s %-10s %s" input net ratio level diode]
foreach gate $gates {
  lassign $gate x y ratio level
  set iterm [gate_input $x $y]
  if {$iterm eq ""} {
    error "antenna: no cell input holds the gate at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"
  }
  set input "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $done $input]} {
    continue
  }
  set net [$iterm getNet]
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  # On a net at the fanout limit, a diode of the net that serves no macro pin and stands away
  # from this input
  set diode ""
  set loads [llength [lsearch -all [lmap load [$net getITerms] {$load isInputSignal}] 1]]
  foreach load [expr {$loads >= 8 ? [$net getITerms] : {}}] {
    set inst [$load getInst]
    if {[[$inst getMaster] getName] ne $::macro_diode_master || [$inst getPlacementStatus] ne "PLACED" \
        || [string match macro_diode_* [$inst getName]]} {
      continue
    }
    lassign [inst_centre $inst] cx cy
    if {abs($cx - $px) + abs($cy - $py) > 5 * $dbu} {
      set diode $inst
      break
    }
  }
  if {$diode ne ""} {
    dict unset record masters [$diode getName]
    incr moved
    set what "[$diode getName] moved"
  } else {
    set diode [odb::dbInst_create $block $master strict_diode_$index]
    incr index
    [$diode findITerm A] connect $net
    incr added
    set what "[$diode getName] new"
  }
  $diode setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
  $diode setPlacementStatus PLACED
  dict set done $input 1
  puts $log [format "%-60s %-24s %8s %-10s %s" $input [$net getName] $ratio $level $what]
}
close $log
puts "antenna: [dict size $done] inputs over the limit, $moved diodes moved, $added diodes added"

# Place and route
split_wide_nets
place_changed $record 6_antenna
route_changed $record 6_antenna

write_db $out/6_antenna.odb
write_def $out/6_antenna.def
