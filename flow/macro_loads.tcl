# Macro output loads

# Report the load on every macro output
# Each output should drive only the short wire to its capture flop, well inside the pin's limit.
proc report_macro_loads {file} {
  set limit [expr {[sta::max_capacitance_check_limit] * 1000}]
  set rows {}
  set worst 0.0
  foreach macro [get_cells -filter is_memory] {
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      utl::teeStringBegin
      report_net [get_full_name $net]
      set text [utl::teeStringEnd]
      if {![regexp {Total capacitance: [\d.]+-([\d.]+)} $text -> total]} {
        error "macro_loads: no total capacitance for [get_full_name $net]"
      }
      regexp {Number of loads: (\d+)} $text -> loads
      set load [expr {$total * 1000}]
      set worst [expr {max($worst, $load)}]
      lappend rows [list [get_full_name $pin] $load $loads]
    }
  }
  set handle [open $file w]
  puts $handle [format "%-72s %8s %6s" "macro output" "load fF" loads]
  foreach row [lsort -real -decreasing -index 1 $rows] {
    puts $handle [format "%-72s %8.1f %6d" {*}$row]
  }
  close $handle
  puts [format "macro outputs: %d, largest load %.1f fF against %.1f fF" [llength $rows] $worst $limit]
}
