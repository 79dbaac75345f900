# radio_trigger mbist mode

set sample_period 8.333
set apb_period 20.0

# MBIST runs with the test pins low, as in functional use.
set_case_analysis 0 [get_ports test_mode]
# The clock gates' test enable is held low as well.
set_case_analysis 0 [get_ports test_scan_en]

source constraints/common.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
