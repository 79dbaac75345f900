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
set_input_delay {*}$sample -max 20.0 [get_ports test_scan_in*]
set_input_delay {*}$sample -min 0.0 [get_ports test_scan_in*]
set_output_delay {*}$sample -max 20.0 [get_ports test_scan_out*]
set_output_delay {*}$sample -min 0.0 [get_ports test_scan_out*]
