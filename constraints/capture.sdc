# CLOCKS
create_clock -name mclk -period 40.0 [get_ports mclk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks {mclk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {mclk hclk}]

# MODE
# Test mode bypasses the reset synchronizers so that the tester drives every flop's reset.
set_case_analysis 1 [get_ports scan_mode]
# Capture takes the functional data, and clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Tester budgets are a fifth of the test period at every port.
source /opt/signoff/sdc.tcl
set modem [at_mean_arrival mclk]
set fabric [at_mean_arrival hclk]

# MCLK: SAMPLE AND SYMBOL PORTS
set modem_inputs [get_ports {fe_valid fe_sof fe_i[*] fe_q[*] tw_valid tw_sof tw_i[*] tw_q[*]}]
set modem_outputs [get_ports {fwd_valid fwd_sof fwd_i[*] fwd_q[*] sym_valid sym_i[*] sym_q[*] sym_dec_i[*] sym_dec_q[*]}]
set_input_delay {*}$modem -max 8.0 $modem_inputs
set_input_delay {*}$modem -min 0.0 $modem_inputs
set_output_delay {*}$modem -max 8.0 $modem_outputs
set_output_delay {*}$modem -min 0.0 $modem_outputs

# MCLK: SCAN CHAINS 0 TO 5
set modem_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set modem_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$modem -max 8.0 $modem_scan_in
set_input_delay {*}$modem -min 0.0 $modem_scan_in
set_output_delay {*}$modem -max 8.0 $modem_scan_out
set_output_delay {*}$modem -min 0.0 $modem_scan_out

# HCLK: AHB PORTS
set ahb_request [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_response [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$fabric -max 8.0 $ahb_request
set_input_delay {*}$fabric -min 0.0 $ahb_request
set_output_delay {*}$fabric -max 8.0 $ahb_response
set_output_delay {*}$fabric -min 0.0 $ahb_response

# HCLK: SCAN CHAINS 6 AND 7
set fabric_scan_in [get_ports {scan_in[6] scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$fabric -max 8.0 $fabric_scan_in
set_input_delay {*}$fabric -min 0.0 $fabric_scan_in
set_output_delay {*}$fabric -max 8.0 $fabric_scan_out
set_output_delay {*}$fabric -min 0.0 $fabric_scan_out

# RESETS
# The tester drives mrst_n straight to the reset pins, asynchronous to both clocks, so its wire is bounded, not clocked.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports mrst_n]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports mrst_n]
# The tester drives hresetn straight to the reset pins, asynchronous to both clocks, so its wire is bounded, not clocked.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports hresetn]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS
# No chain mixes the clocks, and the tester treats them as asynchronous, so crossings keep the functional bound.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks hclk]
# Bound of the fabric-to-modem crossings, as above.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks mclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks hclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks mclk]
