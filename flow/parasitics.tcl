# Wire parasitics by corner

source $::env(RC_SETTINGS)

# Add TopMetal1
# The platform's settings stop at Metal5, so TopMetal1 takes the technology LEF's sheet and
# edge values at its minimum width.
set tech [ord::get_db_tech]
set top [$tech findLayer TopMetal1]
set width [expr {[$top getWidth] / double([$tech getDbUnitsPerMicron])}]
set_layer_rc -layer TopMetal1 \
  -resistance [expr {[$top getResistance] / $width / 1000.0}] \
  -capacitance [expr {[$top getCapacitance] * $width + 2 * [$top getEdgeCapacitance]}]

# Calibrate against extraction
# The platform's values were compared with the kit's extraction on the closure run's routed
# layout, net by net and layer by layer. Extraction charges 20 ohm for each cut of Via1 to Via4,
# ten times the platform's value, and about 0.44 ohm/um on Metal2 to Metal5, which global
# routes, 1.2 times longer than detailed ones, read as 0.36 ohm/um. Metal5 has twice the
# platform's capacitance and TopMetal1 a fifth more, Metal2 to Metal4 a little less. Placement
# estimates get the ratios of nets over 100 um. The plan's parasitics section lists the ratios.
set layer_resistance 0.36e-3
set layer_capacitance {Metal2 0.82 Metal3 0.88 Metal4 0.80 Metal5 2.0 TopMetal1 1.2}
foreach {via resistance} {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3} {
  set_layer_rc -via $via -resistance $resistance
}

# Scale to each corner
# Sign-off reads max RC at the slow corner and min RC at the fast corner as the nominal
# capacitance times 1.12 and 0.88 with the resistance unchanged, so the estimates are scaled the
# same way. The estimator returns ohm/m and F/m, and set_layer_rc takes kohm/um and pF/um.
# A power estimate sets its own typical corner at the nominal capacitance.
if {![info exists ::parasitic_corners]} {
  set ::parasitic_corners {slow 1.12 fast 0.88}
}
foreach {corner factor} $::parasitic_corners {
  set scene [sta::find_scene $corner]
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $name]
    set resistance [expr {[est::layer_resistance $layer $scene] * 1e-9}]
    set capacitance [expr {[est::layer_capacitance $layer $scene] * $factor * 1e6}]
    if {[dict exists $layer_capacitance $name]} {
      set capacitance [expr {$capacitance * [dict get $layer_capacitance $name]}]
    }
    if {$name ne "Metal1" && $name ne "TopMetal1"} {
      set resistance $layer_resistance
    }
    set_layer_rc -corner $corner -layer $name -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -corner $corner -signal \
    -resistance [expr {[est::wire_signal_resistance $scene] * 0.75e-9}] \
    -capacitance [expr {[est::wire_signal_capacitance $scene] * $factor * 1.10e6}]
  set_wire_rc -corner $corner -clock \
    -resistance [expr {[est::wire_clk_resistance $scene] * 0.7e-9}] \
    -capacitance [expr {[est::wire_clk_capacitance $scene] * $factor * 1.2e6}]
}
