# Clock gate slack

source flow/eco_procs.tcl

set stage [expr {[info exists ::env(GATE_STAGE)] ? $::env(GATE_STAGE) : "6_final"}]
set out [expr {[info exists ::env(GATE_SLACK)] ? $::env(GATE_SLACK) : "$::env(BUILD)/reports/${stage}_gate_slack.txt"}]
foreach corner {slow fast} {
  if {![file isfile $::env(BUILD)/${stage}_$corner.spef]} {
    puts "gate_slack: FAIL: $::env(BUILD)/${stage}_$corner.spef does not exist"
    exit 1
  }
}
read_modes $::env(BUILD)/$stage.odb $stage

# Find the gates
# Every integrated clock gate of the kit is a gate, whatever its instance name.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {lgcp} [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
if {![llength $gates]} {
  puts "gate_slack: FAIL: $stage.odb has no clock gate"
  exit 1
}
puts "gate_slack: $stage, [llength $gates] clock gates, modes $::eco_modes"

# Time each gate's enable
# The gate's GATE pin carries the clock gating setup and hold checks of the kit's cell.
set table [open $out w]
puts $table [format "%-72s %-6s %9s %9s %9s %9s" gate mode "setup slow" "hold slow" "setup fast" "hold fast"]
set failures 0
set worst {}
foreach gate [lsort $gates] {
  set pin [get_pins -quiet $gate/GATE]
  if {$pin eq ""} {
    set pin [find_pin $gate/GATE]
  }
  if {$pin eq ""} {
    puts "gate_slack: FAIL: $gate has no GATE pin"
    incr failures
    continue
  }
  foreach mode $::eco_modes {
    set figures {}
    foreach corner {slow fast} {
      set scene [scene_name $mode $corner]
      foreach min_max {max min} {
        set paths [find_timing_paths -to $pin -path_delay $min_max -scenes $scene]
        if {![llength $paths]} {
          lappend figures "-"
          continue
        }
        set slack [get_property [lindex $paths 0] slack]
        lappend figures [format "%.3f" $slack]
        dict lappend worst "$mode $corner [expr {$min_max eq "max" ? "setup" : "hold"}]" $slack
      }
    }
    puts $table [format "%-72s %-6s %9s %9s %9s %9s" $gate $mode {*}$figures]
  }
}
close $table

# Summarize
dict for {key slacks} $worst {
  puts [format "gate_slack: %s, worst %.3f ns over %d gates" $key [tcl::mathfunc::min {*}$slacks] [llength $slacks]]
}
if {$failures} {
  puts "gate_slack: FAIL"
  exit 1
}
puts "gate_slack: table in $out"
