# radio_trigger clocks and asynchronous pins

# Clocks
create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Clock, reset and test pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {sample_clk sample_rst_n pps_in test_mbist_en test_scan_in*}]
set_load 0.010 [get_ports {test_mbist_done test_mbist_fail test_scan_out*}]

# Asynchronous inputs
# pps_in and test_mbist_en enter through sync_2ff. Bound the wire to the first stage by one
# sample period, since the input has no timing relation to either clock.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {pps_in test_mbist_en}]
# The synchronizer takes either value at a hold miss, so no hold check applies.
set_false_path -hold -from [get_ports {pps_in test_mbist_en}]

# The resets assert at any time and are released through reset_sync. Bound their wires by one
# sample period, since a reset pin has no timing relation to either clock.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {sample_rst_n apb_rst_n}]
# A reset that is released at any time has no hold relation to either clock.
set_false_path -hold -from [get_ports {sample_rst_n apb_rst_n}]

# MBIST results
# test_mbist_done and test_mbist_fail change once per MBIST run and are read after it ends, so
# they have no port budget. Bound them by one sample period instead.
set_max_delay 8.333 -to [get_ports {test_mbist_done test_mbist_fail}]
