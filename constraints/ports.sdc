# radio_trigger functional ports

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {adc_* readout_ready apb_*}]
set_load 0.010 [get_ports {adc_* apb_*}]
set_load 0.020 [get_ports {trig_out readout_*}]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set sample [at_mean_arrival sample_clk]
set apb [at_mean_arrival apb_clk]

# ADC, west edge
set adc_inputs [get_ports {adc_a_sample0* adc_a_sample1* adc_b_sample0* adc_b_sample1*}]
set_input_delay {*}$sample -max 3.3 $adc_inputs
set_input_delay {*}$sample -min 0.0 $adc_inputs

# Trigger and readout, east edge
set_output_delay {*}$sample -max 4.2 [get_ports trig_out]
set_output_delay {*}$sample -min 0.0 [get_ports trig_out]
set readout_outputs [get_ports {readout_data* readout_valid readout_last}]
set_output_delay {*}$sample -max 3.7 $readout_outputs
set_output_delay {*}$sample -min 0.0 $readout_outputs
set_input_delay {*}$sample -max 3.7 [get_ports readout_ready]
set_input_delay {*}$sample -min 0.0 [get_ports readout_ready]

# APB, north edge
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs
