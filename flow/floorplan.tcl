# Floorplan

source flow/kit.tcl

set out $::env(BUILD)

# Read views and netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design $::env(DESIGN)
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove buffers from mapping
# Repair buffers the design again from its placement, so the mapper's are dropped first.
remove_buffers

# Sum cell area at scan flop size
# Scan replacement comes at the end of this stage, so each flop is counted at the area of its scan equivalent.
# Each tie load later gets a tie cell of its own.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
    set scan [$db findMaster sg13g2_s$flop]
    set area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
    incr flops
  }
  if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set area [expr {$area * ([llength [[$iterm getNet] getITerms]] - 1)}]
      }
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "cells %d, flops %d, cell area at scan size %.0f um2, macro area %.0f um2" \
  [llength [$block getInsts]] $flops $cell_area $macro_area]

# Size the core
set site [$db findMaster sg13g2_inv_1]
set site_width [expr {[[$site getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$site getSite] getHeight] / double($dbu)}]
# The core keeps the outline frozen at RTL freeze, so a later netlist changes its utilization,
# not its size.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
puts [format "utilization %.1f%% with flops at scan size" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make routing tracks
# Metal1 to Metal5 use the cells' grid, which the kit's default tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Give each tie load its own tie cell
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# Set routing layers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Find one macro by master and name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macro rows, north to south
# Each row lists its macros west to east, and stream 0 of a trace bank is raw, stream 1
# whitened. Macro pins lie on the bottom edge, so R0 faces south and MX faces north, always
# towards the row's lane.
set delay_line RM_IHPSG13_2P_256x32_c2_bm_bist
set trace RM_IHPSG13_1P_512x32_c2_bm_bist
set queue RM_IHPSG13_1P_256x48_c2_bm_bist
set rows [list \
  north R0 [list $delay_line {u_lane_a.*} \
                 $trace {u_lane_a.*g_bank\[0\].g_stream\[0\]*} \
                 $trace {u_lane_a.*g_bank\[1\].g_stream\[0\]*}] \
  upper MX [list $trace {u_lane_a.*g_bank\[0\].g_stream\[1\]*} \
                 $trace {u_lane_a.*g_bank\[1\].g_stream\[1\]*}] \
  lower R0 [list $trace {u_lane_b.*g_bank\[0\].g_stream\[1\]*} \
                 $trace {u_lane_b.*g_bank\[1\].g_stream\[1\]*} \
                 $queue {u_event_queue.*}] \
  south MX [list $delay_line {u_lane_b.*} \
                 $trace {u_lane_b.*g_bank\[0\].g_stream\[0\]*} \
                 $trace {u_lane_b.*g_bank\[1\].g_stream\[0\]*}]]

# Derive the row bands and lanes
set core_x [micron [[$block getCoreArea] xMin]]
set core_y [micron [[$block getCoreArea] yMin]]
set band_height [micron [[$db findMaster $trace] getHeight]]
set gap $::env(MIDDLE_ROW_GAP)
set middle [expr {$core_y + round($core_height / 2 / $row_height) * $row_height}]
set lane_height [expr {($core_height - 4 * $band_height - $gap) / 2}]
dict set band north [expr {$core_y + $core_height - $band_height}]
dict set band upper [expr {$middle + $gap / 2.0}]
dict set band lower [expr {$middle - $gap / 2.0 - $band_height}]
dict set band south $core_y
puts [format "macro rows %.2f um tall, lanes %.2f um, %d cell rows between halos" \
  $band_height $lane_height [expr {int(($lane_height - 2 * $::env(MACRO_HALO)) / $row_height)}]]

# Place macros
# Each macro's pin edge lies on its band's lane side, and x steps by the macro gap.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set grid [expr {[[$db getTech] getManufacturingGrid] / double($dbu)}]
set placed {}
foreach {row orientation macros} $rows {
  set x $core_x
  set bottom [dict get $band $row]
  foreach {master pattern} $macros {
    set inst [find_macro $master $pattern]
    set height [micron [[$inst getMaster] getHeight]]
    set y [expr {$orientation eq "R0" ? $bottom : $bottom + $band_height - $height}]
    set y [expr {round($y / $grid) * $grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setHalo $halo $halo $halo $halo 0
    set box [$inst getBBox]
    puts [format "%-6s %s %-60s at %.3f %.3f" $row $orientation [$inst getName] [micron [$box xMin]] [micron [$box yMin]]]
    set x [expr {ceil(([micron [$box xMax]] + $::env(MACRO_GAP)) / $site_width) * $site_width}]
    lappend placed $inst
  }
  dict set band_end $row $x
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $placed} {
    error "floorplan: macro [$inst getName] has no place in the rows"
  }
}

# Cut rows around macros
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Block the channels between macros
# Logic left in a channel would only crowd its mouth, so the gaps inside a row, the space
# between the middle rows and the space beside a shorter macro are kept free.
proc soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$x2 - $x1 < 0.01 || $y2 - $y1 < 0.01} {
    return
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

foreach {row orientation macros} $rows {
  set bottom [dict get $band $row]
  set top [expr {$bottom + $band_height}]
  set previous {}
  foreach inst $placed {
    set box [$inst getBBox]
    set x1 [micron [$box xMin]]
    set x2 [micron [$box xMax]]
    set y1 [micron [$box yMin]]
    set y2 [micron [$box yMax]]
    if {$y1 < $bottom - 0.01 || $y2 > $top + 0.01} {
      continue
    }
    if {$previous ne ""} {
      soft_blockage $previous $bottom $x1 $top
    }
    set previous $x2
    if {$row eq "north"} {
      soft_blockage $x1 $y2 $x2 $top
    }
    if {$row eq "south"} {
      soft_blockage $x1 $bottom $x2 $y1
    }
  }
}
soft_blockage $core_x [expr {[dict get $band lower] + $band_height}] \
  [expr {min([dict get $band_end upper], [dict get $band_end lower]) - $::env(MACRO_GAP)}] [dict get $band upper]

# Place pins by edge
# ADC pins sit at their own lane, the clock and reset between the lanes, and the APB and test
# pins at the east part, beside the control logic.
set lane_a_bottom [expr {[dict get $band upper] + $band_height}]
set lane_a_top [dict get $band north]
set lane_b_bottom [expr {$core_y + $band_height}]
set lane_b_top [dict get $band lower]
set east_part [expr {max([dict get $band_end north], [dict get $band_end south])}]
set_io_pin_constraint -region left:$lane_a_bottom-$lane_a_top -pin_names [get_ports adc_a_*]
set_io_pin_constraint -region left:$lane_b_bottom-$lane_b_top -pin_names [get_ports adc_b_*]
set_io_pin_constraint -region left:[dict get $band lower]-[expr {[dict get $band upper] + $band_height}] \
  -pin_names [get_ports {sample_clk sample_rst_n}]
set_io_pin_constraint -region right:[dict get $band lower]-[expr {[dict get $band upper] + $band_height}] \
  -pin_names [get_ports {trig_out readout_*}]
set_io_pin_constraint -region top:$east_part-$die_width -pin_names [get_ports apb_*]
set_io_pin_constraint -region bottom:$east_part-$die_width -pin_names [get_ports {pps_in test_*}]
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -corner_avoidance 20

# Check flop kinds
# A flop kind without a scan twin would otherwise stay out of the chains without a word.
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [$db findMaster [get_property $cell ref_name]]
  if {[$master isBlock]} {
    continue
  }
  if {[$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]] eq "NULL"} {
    error "floorplan: [get_full_name $cell] is a [$master getName], which has no scan twin"
  }
  dict incr flops [$master getName]
}
puts "flops before scan replacement: $flops"

# Replace flops by scan flops
# scan_replace crashes on IHP once the power grid is built, so it runs here.
scan_replace

# Connect scan enable and park scan data
# Each flop takes its own output on SCD until stitching after global placement, so no scan
# pin is left unconstrained before then.
set enable [[$block findBTerm test_scan_en] getNet]
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  }
}

# Check every flop is a scan flop
set scan_flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [$db findMaster [get_property $cell ref_name]]
  if {[$master isBlock]} {
    continue
  }
  if {![regexp {^sg13g2_sdf} [$master getName]]} {
    error "floorplan: [get_full_name $cell] is still a [$master getName] after scan replacement"
  }
  dict incr scan_flops [$master getName]
}
puts "flops after scan replacement: $scan_flops"
if {[tcl::mathop::+ {*}[dict values $flops]] != [tcl::mathop::+ {*}[dict values $scan_flops]]} {
  error "floorplan: scan replacement changed the number of flops"
}

write_db $out/2_1_floorplan.odb
