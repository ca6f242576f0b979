# Modes, macros, port budgets, crossings and exceptions of the block, shared by both revisions:
# A1 changes two register inputs in metal and keeps every port, clock and crossing of A0.

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Budgets of the ports that the specification's limits leave out
[[timing.port]]
name = ["fe_sof"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["tw_sof"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["fwd_sof"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite's htrans[0] tells SEQ from NONSEQ, which a slave without bursts need not read; the port stays for the bus"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.commit_request", "u_cdc_bridge.commit_acknowledge", "u_cdc_bridge.window_request", "u_cdc_bridge.window_acknowledge", "u_cdc_bridge.status_request", "u_cdc_bridge.status_acknowledge", "u_lock_monitor.locked", "u_lock_monitor.reacquiring"]
reason = "the four-phase handshakes of the configuration commit, the window access and the status capture, and the lock state for STATUS, each through a two-flop synchronizer (eq_sync2); in revision A1 the synchronized reacquiring also sets the SLIP flag, so that flag needs no synchronizer of its own"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_regs.phase_*", "u_ahb_regs.state", "u_ahb_regs.hreadyout", "u_ahb_regs.hresp", "u_ahb_regs.hrdata", "u_ahb_regs.window_launch", "u_ahb_regs.*_write"]
modes = ["func"]
reason = "the AHB address-phase and response flops take the raw hresetn, so that hreadyout is high while hresetn is low as AHB-Lite asks; they release to their reset values while the bus is idle, and a transfer accepted before the synchronized reset releases waits in its data phase"

[[crossing]]
scheme = "reset"
from = ["mrst_n", "hresetn"]
modes = ["func"]
reason = "mrst_n asserts asynchronously only its two-flop synchronizer (eq_reset_sync stage1 and stage2) and, through stage2, the sym_valid and forwarded-stream registers, which feed the ports alone; it reaches every other modem flop and every SRAM input only through stage4, which asserts and releases at mclk edges. hresetn asserts its own two-flop synchronizer and the fabric flops asynchronously, none of which drives an SRAM input, and releases them through that synchronizer, all but the AHB flops of the entry above"

[[crossing]]
scheme = "other"
from = ["mrst_n", "hresetn"]
modes = ["capture"]
reason = "in test mode scan_mode bypasses the reset synchronizers, so the tester drives every flop's reset straight from the pins, with the clocks stopped"

[[crossing]]
scheme = "reset"
from = ["u_cdc_bridge.fabric_reset_flag", "u_cdc_bridge.modem_reset_flag"]
reason = "a domain's reset state, carried to the other domain through a two-flop synchronizer so that its handshakes restart"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.shadow_enable", "u_ahb_regs.shadow_adapt", "u_ahb_regs.shadow_carrier", "u_ahb_regs.shadow_fll", "u_ahb_regs.shadow_reacq", "u_ahb_regs.shadow_mu_shift", "u_ahb_regs.shadow_kp_shift", "u_ahb_regs.shadow_ki_shift", "u_ahb_regs.shadow_fll_shift", "u_ahb_regs.shadow_pilot_len", "u_ahb_regs.shadow_lock_threshold", "u_ahb_regs.shadow_lock_window", "u_ahb_regs.shadow_lock_level", "u_ahb_regs.shadow_unlock_level"]
reason = "the shadow configuration is held while a commit is pending, and the modem copies it only when the synchronized commit request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.window_hold_write", "u_cdc_bridge.window_hold_target", "u_cdc_bridge.window_hold_addr", "u_cdc_bridge.window_hold_wdata"]
reason = "the window access is held from its launch until the acknowledge, and the modem takes it only when the synchronized window request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.window_read_hold"]
reason = "the window read data is held in the modem before the acknowledge, and the fabric loads hrdata from it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.capture_events", "u_cdc_bridge.capture_freq", "u_cdc_bridge.capture_drop_count", "u_cdc_bridge.capture_misalign_count", "u_cdc_bridge.capture_twin_miss_count", "u_cdc_bridge.capture_twin_drop_count", "u_cdc_bridge.capture_lock_loss_count", "u_cdc_bridge.capture_snapshot_count", "u_cdc_bridge.capture_symbol_count"]
reason = "the status capture is held while its request is up, and the fabric copies it only when the synchronized status request rises"

# POWER
# The chip feeds the block from its TopMetal2 straps, which run east to west. The static drop is
# taken from their crossings with the TopMetal1 straps alone, not from the whole length of every
# strap. The feed points are generated into signoff/fyne_eq.power.toml (make power-sources).
