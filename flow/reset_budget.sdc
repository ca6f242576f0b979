# TEST-MODE RESET BUDGET
# In the shift and capture modes scan_mode hands mrst_n straight to the modem reset tree, and the
# specification bounds that path at 7.0 ns. The flow times the func mode alone, where the same path
# runs in two halves, so it bounds each: the port's wire up to the synchronizer, and the tree from
# the synchronizer's last stage. Sign-off reads the mode files without these lines.
set_max_delay 1.5 -ignore_clock_latency -from [get_ports mrst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_cells {u_modem_reset.clocked.stage4*}]
