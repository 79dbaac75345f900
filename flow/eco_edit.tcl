# Functional ECO on the routed database
# The make target eco-edit sets the environment: BASE, the base release's build folder; BUILD, the
# ECO's own; ECO_NAME, the ECO's name; ECO_DESIGN and ECO_REGISTERS, the ECO folder's design file
# and register renames.

source flow/eco_procs.tcl

set base $::env(BASE)
set out $::env(BUILD)
set eco_name $::env(ECO_NAME)
set reports $out/reports
file mkdir $reports
foreach variable {ECO_DESIGN ECO_REGISTERS} {
  if {![file isfile $::env($variable)]} {
    error "eco_edit: $variable names $::env($variable), which does not exist"
  }
}

# Read the base release's layout
# Its extracted parasitics were copied beside the ECO as 6_base.
puts "eco_edit: ECO $eco_name, reading $base/6_final.odb"
read_modes $base/6_final.odb 6_base
keep_clock_trees
set block [ord::get_db_block]
set top [exec jq -r .top $::env(ECO_DESIGN)]
if {$top ne [$block getName]} {
  error "eco_edit: $::env(ECO_DESIGN) names the top $top, the base layout holds [$block getName]"
}

# List the database's nets
# Names are written without the escapes of the database, as Yosys prints them.
set names [open $reports/eco_nets.txt w]
foreach net [$block getNets] {
  puts $names [string map {\\ {}} [$net getName]]
}
close $names

# Find the changed registers' cones
# New cells and nets are named after the ECO.
puts "eco_edit: comparing $base/1_synth.v with $out/1_synth.v"
exec python3 scripts/eco_cones.py --old $base/1_synth.v --new $out/1_synth.v \
  --renames $::env(ECO_REGISTERS) --nets $reports/eco_nets.txt --prefix $eco_name \
  --out $out/cones.tcl --report $reports/eco_cones.txt >@ stdout 2>@ stderr

# Find database objects by Yosys names
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco_edit: the database has no instance $name"
}

proc find_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    net {
      foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
          return $net
        }
      }
    }
    pin {
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net ne "NULL"} {
        return $net
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        return [$bterm getNet]
      }
    }
  }
  error "eco_edit: the database has no net for $reference"
}

# Record the layout before the edit
set record [record_layout]
remove_fillers
global_route -start_incremental

# Add the new cells
set edits [open $out/cones.tcl]
set new_cells {}
set endpoints {}
while {[gets $edits line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  switch [lindex $line 0] {
    cell {
      lassign $line kind name master_name source pins
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco_edit: no master $master_name for $source"
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach pair $pins {
        lassign $pair pin reference
        [$inst findITerm $pin] connect [find_net $reference]
      }
      lappend new_cells $inst
    }
    connect {
      lappend endpoints [lrange $line 1 end]
    }
    default {
      error "eco_edit: unread line in $out/cones.tcl: $line"
    }
  }
}
close $edits
puts "eco_edit: [llength $new_cells] cells added"

# Move the changed registers to their new cones
set dropped {}
foreach endpoint $endpoints {
  lassign $endpoint name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  set net [find_net $reference]
  if {$old eq $net} {
    continue
  }
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL"} {
    lappend dropped $old
  }
}
puts "eco_edit: [llength $endpoints] register inputs moved to their new cones"

# Sweep dead gates
# Only logic behind the moved inputs is swept, so that the rest of the layout stays as it was.
set removed {}
while {[llength $dropped]} {
  set net [lindex $dropped end]
  set dropped [lrange $dropped 0 end-1]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || [$driver isDoNotTouch]} {
    continue
  }
  if {[regexp {^(RM_|sg13g2_(s?df|dl[lh]|s?lgcp))} [[$driver getMaster] getName]]} {
    continue
  }
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr outputs
    }
  }
  if {$outputs} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dropped [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
}
set file [open $reports/eco_removed.txt w]
foreach cell $removed {
  puts $file [join $cell " "]
}
close $file
puts "eco_edit: [llength $removed] dead cells swept, listed in $reports/eco_removed.txt"

# Place the new cells
# Each starts at the centre of the cells it connects, over three passes, and the legalizer then
# moves only new cells.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst $new_cells {
  $inst setLocation 0 0
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ($pass == 0 && [lsearch -exact $new_cells $neighbour] >= 0)} {
          continue
        }
        lassign [$neighbour getLocation] x y
        if {$x == 0 && $y == 0} {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
      set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      $inst setLocation $x $y
    }
    $inst setPlacementStatus PLACED
  }
}
place_changed $record 6_eco_edit

# Route the changed nets
# The routes stop on a router marker, an antenna left after three repairs or a clock net without
# wire.
if {![route_changed $record 6_eco_edit]} {
  error "eco_edit: the edit changed no net"
}

# Remove nets left without pins
# The global router keeps the nets it saw change until its incremental route ends, so nets are
# removed only here.
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco_edit: $empty nets without pins removed"

# Write the edited layout
# It takes the place of 5_route.odb in the ECO's folder, where the timing ECO starts.
write_db $out/5_route.odb
write_def $out/5_route.def
report_design_area
puts "eco_edit: done"
