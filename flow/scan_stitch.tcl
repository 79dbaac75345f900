# Scan stitching

set chain_count 4
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find scan flops
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![regexp {^sg13g2_sdf} [$master getName]]} {
    error "scan: [$inst getName] is a [$master getName], not a scan flop"
  }
  lappend flops $inst
}

# Sort flops by clock tree
# all_registers follows a clock through its clock gates, so gated flops join their master's tree.
set tree {}
foreach clock {sample_clk apb_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      dict lappend tree $inst $clock
    }
  }
}
set sample_flops {}
set apb_flops {}
foreach inst $flops {
  set clocks [expr {[dict exists $tree $inst] ? [dict get $tree $inst] : "none"}]
  switch -- $clocks {
    sample_clk {
      lappend sample_flops $inst
    }
    apb_clk {
      lappend apb_flops $inst
    }
    default {
      error "scan: [$inst getName] is clocked by $clocks"
    }
  }
}
puts "scan flops: [llength $flops], [llength $sample_flops] on sample_clk, [llength $apb_flops] on apb_clk"

# Find synchronizer first stages
set first_stage_pattern {*.stage1$*}
set first_stages 0
foreach inst $flops {
  if {[string match $first_stage_pattern [$inst getName]]} {
    incr first_stages
  }
}
if {$first_stages == 0} {
  error "scan: no synchronizer first stage matches $first_stage_pattern"
}
puts "synchronizer first stages: $first_stages"

# Find an instance's centre
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Choose the serpentine's start
# The serpentine starts at the core corner nearest the APB flops, so that the APB segment
# leads straight into the first band.
set core [$block getCoreArea]
set apb_x 0.0
set apb_y 0.0
foreach inst $apb_flops {
  lassign [centre $inst] x y
  set apb_x [expr {$apb_x + $x / double([llength $apb_flops])}]
  set apb_y [expr {$apb_y + $y / double([llength $apb_flops])}]
}
set from_east [expr {$apb_x > ([$core xMin] + [$core xMax]) / 2}]
set from_north [expr {$apb_y > ([$core yMin] + [$core yMax]) / 2}]

# Size the bands
# A band height of sqrt(3 A / N) gives the least wire for N flops spread over an area A.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {max(1, round(sqrt(3.0 * [$core dx] * [$core dy] / [llength $flops]) / $row_height)) * $row_height}]
puts [format "serpentine from the %s%s corner in bands of %.2f um" \
  [expr {$from_north ? "north" : "south"}] [expr {$from_east ? "east" : "west"}] [expr {$band / double($dbu)}]]

# Order flops along the serpentine
proc serpentine {insts} {
  global core band from_east from_north
  set keys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set along [expr {$from_east ? [$core xMax] - $x : $x - [$core xMin]}]
    set across [expr {$from_north ? [$core yMax] - $y : $y - [$core yMin]}]
    set row [expr {$across / $band}]
    lappend keys [list $row [expr {$row % 2 ? -$along : $along}] $inst]
  }
  set order {}
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {
    lappend order [lindex $key 2]
  }
  return $order
}

# Keep first stages off a segment end
# A first stage that ends a chain or feeds a lockup latch would drive a second load in
# functional mode, so the nearest other flop takes its place at the end.
proc end_off_first_stage {order} {
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && [string match $::first_stage_pattern [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan: a segment holds only synchronizer first stages"
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# Split into chains
# The APB flops form one segment at the head of chain 0, so that chain crosses between the
# clock trees once.
set apb_order [end_off_first_stage [lreverse [serpentine $apb_flops]]]
set sample_order [serpentine $sample_flops]
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set length [expr {[llength $flops] / $chain_count + ($i < [llength $flops] % $chain_count)}]
  if {$i == 0} {
    set length [expr {$length - [llength $apb_order]}]
    if {$length < 1} {
      error "scan: [llength $apb_order] APB flops do not fit in one chain"
    }
  }
  set segment [end_off_first_stage [lrange $sample_order $start [expr {$start + $length - 1}]]]
  set chain($i) [expr {$i == 0 ? [concat $apb_order $segment] : $segment}]
  incr start $length
}

# Check scan enable
set enable [[$block findBTerm test_scan_en] getNet]
foreach inst $flops {
  if {[[$inst findITerm SCE] getNet] ne $enable} {
    error "scan: SCE of [$inst getName] is not on test_scan_en"
  }
}

# Stitch each chain
# A lockup latch opens while the launching flop's clock is low, so the flop of the other tree
# takes the old bit whichever clock edge comes first.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set lockups 0
set report [open $::env(BUILD)/reports/3_place_scan_chains.txt w]
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
  set scan_in [$block findBTerm "test_scan_in\[$i\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "test_scan_in\[$i\]"]
    $scan_in connect $net
  }
  set previous ""
  set wire 0
  set position 0
  foreach inst $chain($i) {
    set clock [dict get $tree $inst]
    if {$previous ne "" && $clock ne [dict get $tree $previous]} {
      set name scan_lockup_$lockups
      lassign [centre $previous] x y
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set tie_net [odb::dbNet_create $block ${name}_high]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      puts $report "$i - lockup $name"
      incr lockups
    }
    if {$previous ne ""} {
      lassign [centre $previous] x1 y1
      lassign [centre $inst] x2 y2
      set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "scan: [$inst getName] has no net on Q"
    }
    puts $report "$i $position $clock [string map {\\ ""} [$inst getName]]"
    incr position
    set previous $inst
  }

  # Replace the output tie by the chain's end
  set scan_out [$block findBTerm "test_scan_out\[$i\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    set loads [$tie_net getITerms]
    if {[llength $loads] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex $loads 0] getInst]
      if {[[$tie getMaster] getName] ne "sg13g2_tielo"} {
        error "scan: test_scan_out\[$i\] was driven by [[$tie getMaster] getName], not a tie"
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net

  lappend lengths $position
  puts [format "chain %d: %d flops, first %s, last %s, %.0f um between flops" $i $position \
    [string map {\\ ""} [[lindex $chain($i) 0] getName]] [string map {\\ ""} [[lindex $chain($i) end] getName]] \
    [expr {$wire / double($dbu)}]]
}
close $report

# Buffer the scan enable
# repair_design leaves alone a net that case analysis holds constant, so the enable gets a tree
# of its own here, with eight loads to a buffer in serpentine order.
set buffer_master [$db findMaster sg13g2_buf_4]
set enable_loads {}
foreach iterm [$enable getITerms] {
  if {[[$iterm getMTerm] getName] ne "SCE"} {
    error "scan: test_scan_en reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend enable_loads [$iterm getInst]
}
set loads {}
foreach inst [serpentine $enable_loads] {
  lappend loads [$inst findITerm SCE]
}
set buffers 0
while {[llength $loads] > 8} {
  set inputs {}
  for {set k 0} {$k < [llength $loads]} {incr k 8} {
    set group [lrange $loads $k [expr {$k + 7}]]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] load_x load_y
      set x [expr {$x + $load_x / [llength $group]}]
      set y [expr {$y + $load_y / [llength $group]}]
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_enable_$buffers]
    [$buffer findITerm X] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [$buffer findITerm A]
    incr buffers
  }
  set loads $inputs
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $enable
}
puts "scan enable: [llength $enable_loads] loads, $buffers buffers"

# Check balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {[tcl::mathop::+ {*}$lengths] != [llength $flops]} {
  error "scan: chains hold [tcl::mathop::+ {*}$lengths] of [llength $flops] scan flops"
}
if {$longest - $shortest > 0.1 * $longest} {
  error "scan: chains of $shortest to $longest flops differ by more than 10%"
}
puts "scan chains: $lengths flops, $lockups lockup latches"
