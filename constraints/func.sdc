# radio_trigger func mode

set sample_period 8.333
set apb_period 20.0

# Functional use holds the test pins low, so scan and the reset bypass are off.
set_case_analysis 0 [get_ports test_mode]
# The clock gates' test enable is held low as well.
set_case_analysis 0 [get_ports test_scan_en]

source constraints/common.sdc
source constraints/ports.sdc
source constraints/crossings.sdc

# Scan ports
# test_scan_in reaches only scan data pins and test_scan_out is read only in shift, so neither
# has a budget here. Bound both by one sample period instead.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports test_scan_in*]
# A scan input has no hold relation to either clock outside shift.
set_false_path -hold -from [get_ports test_scan_in*]
set_max_delay 8.333 -to [get_ports test_scan_out*]
