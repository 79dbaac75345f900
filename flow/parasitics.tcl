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

# Scale the nominal values
# The platform's values are nominal. Sign-off reads max RC at the slow corner and min RC at the
# fast corner as the nominal capacitance times 1.12 and 0.88, with the resistance unchanged, so
# the estimates are scaled the same way. The estimator returns ohm/m and F/m, and set_layer_rc
# takes kohm/um and pF/um.
foreach {corner factor} {slow 1.12 fast 0.88} {
  set scene [sta::find_scene $corner]
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $name]
    set_layer_rc -corner $corner -layer $name \
      -resistance [expr {[est::layer_resistance $layer $scene] * 1e-9}] \
      -capacitance [expr {[est::layer_capacitance $layer $scene] * $factor * 1e6}]
  }
  set_wire_rc -corner $corner -signal \
    -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
    -capacitance [expr {[est::wire_signal_capacitance $scene] * $factor * 1e6}]
  set_wire_rc -corner $corner -clock \
    -resistance [expr {[est::wire_clk_resistance $scene] * 1e-9}] \
    -capacitance [expr {[est::wire_clk_capacitance $scene] * $factor * 1e6}]
}
