# CLOCKS
create_clock -name mclk -period 7.272 [get_ports mclk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.22 [get_clocks mclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {mclk hclk}]

# MODE
# Functional mode holds the reset bypass and the scan muxes off.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off, so clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set modem [at_mean_arrival mclk]
set fabric [at_mean_arrival hclk]

# MCLK: FRONT-END SAMPLES
set front_end [get_ports {fe_valid fe_sof fe_i[*] fe_q[*]}]
set_input_delay {*}$modem -max 2.9 $front_end
set_input_delay {*}$modem -min 0.0 $front_end

# MCLK: TWIN SAMPLES
set twin [get_ports {tw_valid tw_sof tw_i[*] tw_q[*]}]
set_input_delay {*}$modem -max 4.0 $twin
set_input_delay {*}$modem -min 0.0 $twin

# MCLK: FORWARDED SAMPLES
set forwarded [get_ports {fwd_valid fwd_sof fwd_i[*] fwd_q[*]}]
set_output_delay {*}$modem -max 4.0 $forwarded
set_output_delay {*}$modem -min 0.0 $forwarded

# MCLK: SYMBOLS
set symbols [get_ports {sym_valid sym_i[*] sym_q[*] sym_dec_i[*] sym_dec_q[*]}]
set_output_delay {*}$modem -max 3.3 $symbols
set_output_delay {*}$modem -min 0.0 $symbols

# MCLK: SCAN CHAINS 0 TO 5
set modem_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set modem_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$modem -max 2.0 $modem_scan_in
set_input_delay {*}$modem -min 0.0 $modem_scan_in
set_output_delay {*}$modem -max 2.0 $modem_scan_out
set_output_delay {*}$modem -min 0.0 $modem_scan_out

# HCLK: AHB REQUESTS
set ahb_request [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 5.0 $ahb_request
set_input_delay {*}$fabric -min 0.0 $ahb_request

# HCLK: AHB RESPONSES
set ahb_response [get_ports {hreadyout hresp hrdata[*] irq}]
set_output_delay {*}$fabric -max 5.0 $ahb_response
set_output_delay {*}$fabric -min 0.0 $ahb_response

# HCLK: SCAN CHAINS 6 AND 7
set fabric_scan_in [get_ports {scan_in[6] scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$fabric -max 2.0 $fabric_scan_in
set_input_delay {*}$fabric -min 0.0 $fabric_scan_in
set_output_delay {*}$fabric -max 2.0 $fabric_scan_out
set_output_delay {*}$fabric -min 0.0 $fabric_scan_out

# RESETS
# The modem flops take their reset from the synchronizer's last stage and the output-valid registers
# from its second stage. Both are mclk flops, so recovery and removal are timed in mclk.
# mrst_n reaches only the synchronizer's first two stages, whose clear it drives at any time, so its wire is bounded, not clocked.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports mrst_n]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports mrst_n]
# hresetn asserts asynchronously and is released by its own synchronizer, so its wire is bounded, not clocked.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports hresetn]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS
# mclk and hclk are asynchronous. Each crossing ends in a synchronizer or a handshake-qualified capture,
# so its data path is bounded to less than one modem period instead of being timed between the clocks.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks hclk]
# Bound of the fabric-to-modem crossings, as above.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks mclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks hclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks mclk]
