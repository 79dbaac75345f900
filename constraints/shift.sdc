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

# Clock domain crossings
# The functional crossings between the two trees stay asynchronous in shift and keep the
# bounds of the other modes. The one scan crossing, through the lockup latch, changes its
# output at the falling edge of apb_clk, half a shift period from either rising edge.
source constraints/crossings.sdc
