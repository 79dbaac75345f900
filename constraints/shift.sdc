# radio_trigger shift mode

set sample_period 50.0
set apb_period 50.0

# Scan shift holds test_mode high, so scan controls every reset pin.
set_case_analysis 1 [get_ports test_mode]
# Scan shift holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports test_scan_en]

source constraints/common.sdc

# Scan ports, south edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports test_scan_in*]
set_load 0.010 [get_ports test_scan_*]

source constraints/ports.sdc

# Scan budgets
# Chain 0 starts with the apb_clk flops, so its input counts from that clock.
set_input_delay {*}$apb -max 20.0 [get_ports {test_scan_in[0]}]
set_input_delay {*}$apb -min 0.0 [get_ports {test_scan_in[0]}]
set_input_delay {*}$sample -max 20.0 [get_ports {test_scan_in[1] test_scan_in[2] test_scan_in[3]}]
set_input_delay {*}$sample -min 0.0 [get_ports {test_scan_in[1] test_scan_in[2] test_scan_in[3]}]
set_output_delay {*}$sample -max 20.0 [get_ports test_scan_out*]
set_output_delay {*}$sample -min 0.0 [get_ports test_scan_out*]

# Clocks in phase
# The tester drives sample_clk and apb_clk in phase from one tester clock in shift, so the two
# clocks are timed as synchronous here. The hop of chain 0 from the apb_clk flops through the
# lockup latch into the sample_clk flops is then checked for setup and hold.

# Functional data between the clocks
# Every flop selects its scan input and every clock gate is held open while test_scan_en is
# high, so no shift cycle captures a D or GATE pin fed from the other clock. These paths keep the
# crossing bound of the other modes, without a hold check, and scan data pins stay timed in full.
proc functional_ends {from_clock to_clock} {
  set sources [get_pins -of_objects [all_registers -clock $from_clock -edge_triggered] -filter "direction == output"]
  set ends {}
  foreach pin [get_pins [get_fanout -from $sources -endpoints_only -flat] -filter "name == D || name == GATE"] {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    if {$clock_pin ne "" && $to_clock in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
      lappend ends $pin
    }
  }
  return $ends
}
set sample_data [functional_ends apb_clk sample_clk]
set apb_data [functional_ends sample_clk apb_clk]
# Bound the functional paths from the APB domain by one sample period.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks apb_clk] -to $sample_data
# Bound the functional paths back to the bridge by one sample period.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks sample_clk] -to $apb_data
# The pins above capture nothing in shift, so they have no hold check from the other clock.
set_false_path -hold -from [get_clocks apb_clk] -to $sample_data
# The same holds for the pins of the bridge.
set_false_path -hold -from [get_clocks sample_clk] -to $apb_data
