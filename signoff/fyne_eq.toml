include = "signoff/fyne_eq.limits.toml"
design = "design.json"
# The flat layout holds about 55,000 cells and 86,000 fillers, with five SRAMs, so every tool gets
# twice its time-out.
patience = 2

[files]
synth = "build/synth/lanes3/fyne_eq.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
reason = "the four-phase handshakes of the configuration commit, the window access and the status capture, and the lock state for STATUS, each through a two-flop synchronizer (eq_sync2)"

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
reason = "each reset asserts asynchronously and is released through its own domain's reset synchronizer (eq_reset_sync)"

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
# The chip feeds the block from its TopMetal2 straps, which run east to west: VDD at y = 100,
# 300, 500, 700 and 900 um, VSS at 200 to 1000 um. The static drop is taken from those crossings
# with the TopMetal1 straps alone, not from the whole length of every strap.
[power]
sources.VDD = [
    ["TopMetal1", 39.88, 100.0], ["TopMetal1", 39.88, 300.0], ["TopMetal1", 39.88, 500.0], ["TopMetal1", 39.88, 700.0],
    ["TopMetal1", 39.88, 900.0], ["TopMetal1", 90.04, 100.0], ["TopMetal1", 90.04, 300.0], ["TopMetal1", 90.04, 500.0],
    ["TopMetal1", 90.04, 700.0], ["TopMetal1", 90.04, 900.0], ["TopMetal1", 140.20, 100.0], ["TopMetal1", 140.20, 300.0],
    ["TopMetal1", 140.20, 500.0], ["TopMetal1", 140.20, 700.0], ["TopMetal1", 140.20, 900.0], ["TopMetal1", 190.36, 100.0],
    ["TopMetal1", 190.36, 300.0], ["TopMetal1", 190.36, 500.0], ["TopMetal1", 190.36, 700.0], ["TopMetal1", 190.36, 900.0],
    ["TopMetal1", 240.52, 100.0], ["TopMetal1", 240.52, 300.0], ["TopMetal1", 240.52, 500.0], ["TopMetal1", 240.52, 700.0],
    ["TopMetal1", 240.52, 900.0], ["TopMetal1", 290.68, 100.0], ["TopMetal1", 290.68, 300.0], ["TopMetal1", 290.68, 500.0],
    ["TopMetal1", 290.68, 700.0], ["TopMetal1", 290.68, 900.0], ["TopMetal1", 340.84, 100.0], ["TopMetal1", 340.84, 300.0],
    ["TopMetal1", 340.84, 500.0], ["TopMetal1", 340.84, 700.0], ["TopMetal1", 340.84, 900.0], ["TopMetal1", 391.00, 100.0],
    ["TopMetal1", 391.00, 300.0], ["TopMetal1", 391.00, 500.0], ["TopMetal1", 391.00, 700.0], ["TopMetal1", 391.00, 900.0],
    ["TopMetal1", 441.16, 100.0], ["TopMetal1", 441.16, 300.0], ["TopMetal1", 441.16, 500.0], ["TopMetal1", 441.16, 700.0],
    ["TopMetal1", 441.16, 900.0], ["TopMetal1", 491.32, 100.0], ["TopMetal1", 491.32, 300.0], ["TopMetal1", 491.32, 500.0],
    ["TopMetal1", 491.32, 700.0], ["TopMetal1", 491.32, 900.0], ["TopMetal1", 541.48, 100.0], ["TopMetal1", 541.48, 300.0],
    ["TopMetal1", 541.48, 500.0], ["TopMetal1", 541.48, 700.0], ["TopMetal1", 541.48, 900.0], ["TopMetal1", 591.64, 100.0],
    ["TopMetal1", 591.64, 300.0], ["TopMetal1", 591.64, 500.0], ["TopMetal1", 591.64, 700.0], ["TopMetal1", 591.64, 900.0],
    ["TopMetal1", 641.80, 100.0], ["TopMetal1", 641.80, 300.0], ["TopMetal1", 641.80, 500.0], ["TopMetal1", 641.80, 700.0],
    ["TopMetal1", 641.80, 900.0], ["TopMetal1", 691.96, 100.0], ["TopMetal1", 691.96, 300.0], ["TopMetal1", 691.96, 500.0],
    ["TopMetal1", 691.96, 700.0], ["TopMetal1", 691.96, 900.0], ["TopMetal1", 742.12, 100.0], ["TopMetal1", 742.12, 300.0],
    ["TopMetal1", 742.12, 500.0], ["TopMetal1", 742.12, 700.0], ["TopMetal1", 742.12, 900.0], ["TopMetal1", 792.28, 100.0],
    ["TopMetal1", 792.28, 300.0], ["TopMetal1", 792.28, 500.0], ["TopMetal1", 792.28, 700.0], ["TopMetal1", 792.28, 900.0],
    ["TopMetal1", 842.44, 100.0], ["TopMetal1", 842.44, 300.0], ["TopMetal1", 842.44, 500.0], ["TopMetal1", 842.44, 700.0],
    ["TopMetal1", 842.44, 900.0], ["TopMetal1", 892.60, 100.0], ["TopMetal1", 892.60, 300.0], ["TopMetal1", 892.60, 500.0],
    ["TopMetal1", 892.60, 700.0], ["TopMetal1", 892.60, 900.0], ["TopMetal1", 942.76, 100.0], ["TopMetal1", 942.76, 300.0],
    ["TopMetal1", 942.76, 500.0], ["TopMetal1", 942.76, 700.0], ["TopMetal1", 942.76, 900.0], ["TopMetal1", 992.92, 100.0],
    ["TopMetal1", 992.92, 300.0], ["TopMetal1", 992.92, 500.0], ["TopMetal1", 992.92, 700.0], ["TopMetal1", 992.92, 900.0],
    ["TopMetal1", 1043.08, 100.0], ["TopMetal1", 1043.08, 300.0], ["TopMetal1", 1043.08, 500.0], ["TopMetal1", 1043.08, 700.0],
    ["TopMetal1", 1043.08, 900.0], ["TopMetal1", 1093.24, 100.0], ["TopMetal1", 1093.24, 300.0], ["TopMetal1", 1093.24, 500.0],
    ["TopMetal1", 1093.24, 700.0], ["TopMetal1", 1093.24, 900.0], ["TopMetal1", 1143.40, 100.0], ["TopMetal1", 1143.40, 300.0],
    ["TopMetal1", 1143.40, 500.0], ["TopMetal1", 1143.40, 700.0], ["TopMetal1", 1143.40, 900.0], ["TopMetal1", 1193.56, 100.0],
    ["TopMetal1", 1193.56, 300.0], ["TopMetal1", 1193.56, 500.0], ["TopMetal1", 1193.56, 700.0], ["TopMetal1", 1193.56, 900.0],
    ["TopMetal1", 1243.72, 100.0], ["TopMetal1", 1243.72, 300.0], ["TopMetal1", 1243.72, 500.0], ["TopMetal1", 1243.72, 700.0],
    ["TopMetal1", 1243.72, 900.0], ["TopMetal1", 1293.88, 100.0], ["TopMetal1", 1293.88, 300.0], ["TopMetal1", 1293.88, 500.0],
    ["TopMetal1", 1293.88, 700.0], ["TopMetal1", 1293.88, 900.0], ["TopMetal1", 1344.04, 100.0], ["TopMetal1", 1344.04, 300.0],
    ["TopMetal1", 1344.04, 500.0], ["TopMetal1", 1344.04, 700.0], ["TopMetal1", 1344.04, 900.0], ["TopMetal1", 1394.20, 100.0],
    ["TopMetal1", 1394.20, 300.0], ["TopMetal1", 1394.20, 500.0], ["TopMetal1", 1394.20, 700.0], ["TopMetal1", 1394.20, 900.0],
    ["TopMetal1", 1444.36, 100.0], ["TopMetal1", 1444.36, 300.0], ["TopMetal1", 1444.36, 500.0], ["TopMetal1", 1444.36, 700.0],
    ["TopMetal1", 1444.36, 900.0], ["TopMetal1", 1494.52, 100.0], ["TopMetal1", 1494.52, 300.0], ["TopMetal1", 1494.52, 500.0],
    ["TopMetal1", 1494.52, 700.0], ["TopMetal1", 1494.52, 900.0], ["TopMetal1", 1544.68, 100.0], ["TopMetal1", 1544.68, 300.0],
    ["TopMetal1", 1544.68, 500.0], ["TopMetal1", 1544.68, 700.0], ["TopMetal1", 1544.68, 900.0], ["TopMetal1", 1594.84, 100.0],
    ["TopMetal1", 1594.84, 300.0], ["TopMetal1", 1594.84, 500.0], ["TopMetal1", 1594.84, 700.0], ["TopMetal1", 1594.84, 900.0],
    ["TopMetal1", 1645.00, 100.0], ["TopMetal1", 1645.00, 300.0], ["TopMetal1", 1645.00, 500.0], ["TopMetal1", 1645.00, 700.0],
    ["TopMetal1", 1645.00, 900.0], ["TopMetal1", 1695.16, 100.0], ["TopMetal1", 1695.16, 300.0], ["TopMetal1", 1695.16, 500.0],
    ["TopMetal1", 1695.16, 700.0], ["TopMetal1", 1695.16, 900.0], ["TopMetal1", 1745.32, 100.0], ["TopMetal1", 1745.32, 300.0],
    ["TopMetal1", 1745.32, 500.0], ["TopMetal1", 1745.32, 700.0], ["TopMetal1", 1745.32, 900.0], ["TopMetal1", 1795.48, 100.0],
    ["TopMetal1", 1795.48, 300.0], ["TopMetal1", 1795.48, 500.0], ["TopMetal1", 1795.48, 700.0], ["TopMetal1", 1795.48, 900.0],
    ["TopMetal1", 1845.64, 100.0], ["TopMetal1", 1845.64, 300.0], ["TopMetal1", 1845.64, 500.0], ["TopMetal1", 1845.64, 700.0],
    ["TopMetal1", 1845.64, 900.0], ["TopMetal1", 1895.80, 100.0], ["TopMetal1", 1895.80, 300.0], ["TopMetal1", 1895.80, 500.0],
    ["TopMetal1", 1895.80, 700.0], ["TopMetal1", 1895.80, 900.0], ["TopMetal1", 1945.96, 100.0], ["TopMetal1", 1945.96, 300.0],
    ["TopMetal1", 1945.96, 500.0], ["TopMetal1", 1945.96, 700.0], ["TopMetal1", 1945.96, 900.0], ["TopMetal1", 1996.12, 100.0],
    ["TopMetal1", 1996.12, 300.0], ["TopMetal1", 1996.12, 500.0], ["TopMetal1", 1996.12, 700.0], ["TopMetal1", 1996.12, 900.0],
    ["TopMetal1", 2046.28, 100.0], ["TopMetal1", 2046.28, 300.0], ["TopMetal1", 2046.28, 500.0], ["TopMetal1", 2046.28, 700.0],
    ["TopMetal1", 2046.28, 900.0],
]
sources.VSS = [
    ["TopMetal1", 14.80, 200.0], ["TopMetal1", 14.80, 400.0], ["TopMetal1", 14.80, 600.0], ["TopMetal1", 14.80, 800.0],
    ["TopMetal1", 14.80, 1000.0], ["TopMetal1", 64.96, 200.0], ["TopMetal1", 64.96, 400.0], ["TopMetal1", 64.96, 600.0],
    ["TopMetal1", 64.96, 800.0], ["TopMetal1", 64.96, 1000.0], ["TopMetal1", 115.12, 200.0], ["TopMetal1", 115.12, 400.0],
    ["TopMetal1", 115.12, 600.0], ["TopMetal1", 115.12, 800.0], ["TopMetal1", 115.12, 1000.0], ["TopMetal1", 165.28, 200.0],
    ["TopMetal1", 165.28, 400.0], ["TopMetal1", 165.28, 600.0], ["TopMetal1", 165.28, 800.0], ["TopMetal1", 165.28, 1000.0],
    ["TopMetal1", 215.44, 200.0], ["TopMetal1", 215.44, 400.0], ["TopMetal1", 215.44, 600.0], ["TopMetal1", 215.44, 800.0],
    ["TopMetal1", 215.44, 1000.0], ["TopMetal1", 265.60, 200.0], ["TopMetal1", 265.60, 400.0], ["TopMetal1", 265.60, 600.0],
    ["TopMetal1", 265.60, 800.0], ["TopMetal1", 265.60, 1000.0], ["TopMetal1", 315.76, 200.0], ["TopMetal1", 315.76, 400.0],
    ["TopMetal1", 315.76, 600.0], ["TopMetal1", 315.76, 800.0], ["TopMetal1", 315.76, 1000.0], ["TopMetal1", 365.92, 200.0],
    ["TopMetal1", 365.92, 400.0], ["TopMetal1", 365.92, 600.0], ["TopMetal1", 365.92, 800.0], ["TopMetal1", 365.92, 1000.0],
    ["TopMetal1", 416.08, 200.0], ["TopMetal1", 416.08, 400.0], ["TopMetal1", 416.08, 600.0], ["TopMetal1", 416.08, 800.0],
    ["TopMetal1", 416.08, 1000.0], ["TopMetal1", 466.24, 200.0], ["TopMetal1", 466.24, 400.0], ["TopMetal1", 466.24, 600.0],
    ["TopMetal1", 466.24, 800.0], ["TopMetal1", 466.24, 1000.0], ["TopMetal1", 516.40, 200.0], ["TopMetal1", 516.40, 400.0],
    ["TopMetal1", 516.40, 600.0], ["TopMetal1", 516.40, 800.0], ["TopMetal1", 516.40, 1000.0], ["TopMetal1", 566.56, 200.0],
    ["TopMetal1", 566.56, 400.0], ["TopMetal1", 566.56, 600.0], ["TopMetal1", 566.56, 800.0], ["TopMetal1", 566.56, 1000.0],
    ["TopMetal1", 616.72, 200.0], ["TopMetal1", 616.72, 400.0], ["TopMetal1", 616.72, 600.0], ["TopMetal1", 616.72, 800.0],
    ["TopMetal1", 616.72, 1000.0], ["TopMetal1", 666.88, 200.0], ["TopMetal1", 666.88, 400.0], ["TopMetal1", 666.88, 600.0],
    ["TopMetal1", 666.88, 800.0], ["TopMetal1", 666.88, 1000.0], ["TopMetal1", 717.04, 200.0], ["TopMetal1", 717.04, 400.0],
    ["TopMetal1", 717.04, 600.0], ["TopMetal1", 717.04, 800.0], ["TopMetal1", 717.04, 1000.0], ["TopMetal1", 767.20, 200.0],
    ["TopMetal1", 767.20, 400.0], ["TopMetal1", 767.20, 600.0], ["TopMetal1", 767.20, 800.0], ["TopMetal1", 767.20, 1000.0],
    ["TopMetal1", 817.36, 200.0], ["TopMetal1", 817.36, 400.0], ["TopMetal1", 817.36, 600.0], ["TopMetal1", 817.36, 800.0],
    ["TopMetal1", 817.36, 1000.0], ["TopMetal1", 867.52, 200.0], ["TopMetal1", 867.52, 400.0], ["TopMetal1", 867.52, 600.0],
    ["TopMetal1", 867.52, 800.0], ["TopMetal1", 867.52, 1000.0], ["TopMetal1", 917.68, 200.0], ["TopMetal1", 917.68, 400.0],
    ["TopMetal1", 917.68, 600.0], ["TopMetal1", 917.68, 800.0], ["TopMetal1", 917.68, 1000.0], ["TopMetal1", 967.84, 200.0],
    ["TopMetal1", 967.84, 400.0], ["TopMetal1", 967.84, 600.0], ["TopMetal1", 967.84, 800.0], ["TopMetal1", 967.84, 1000.0],
    ["TopMetal1", 1018.00, 200.0], ["TopMetal1", 1018.00, 400.0], ["TopMetal1", 1018.00, 600.0], ["TopMetal1", 1018.00, 800.0],
    ["TopMetal1", 1018.00, 1000.0], ["TopMetal1", 1068.16, 200.0], ["TopMetal1", 1068.16, 400.0], ["TopMetal1", 1068.16, 600.0],
    ["TopMetal1", 1068.16, 800.0], ["TopMetal1", 1068.16, 1000.0], ["TopMetal1", 1118.32, 200.0], ["TopMetal1", 1118.32, 400.0],
    ["TopMetal1", 1118.32, 600.0], ["TopMetal1", 1118.32, 800.0], ["TopMetal1", 1118.32, 1000.0], ["TopMetal1", 1168.48, 200.0],
    ["TopMetal1", 1168.48, 400.0], ["TopMetal1", 1168.48, 600.0], ["TopMetal1", 1168.48, 800.0], ["TopMetal1", 1168.48, 1000.0],
    ["TopMetal1", 1218.64, 200.0], ["TopMetal1", 1218.64, 400.0], ["TopMetal1", 1218.64, 600.0], ["TopMetal1", 1218.64, 800.0],
    ["TopMetal1", 1218.64, 1000.0], ["TopMetal1", 1268.80, 200.0], ["TopMetal1", 1268.80, 400.0], ["TopMetal1", 1268.80, 600.0],
    ["TopMetal1", 1268.80, 800.0], ["TopMetal1", 1268.80, 1000.0], ["TopMetal1", 1318.96, 200.0], ["TopMetal1", 1318.96, 400.0],
    ["TopMetal1", 1318.96, 600.0], ["TopMetal1", 1318.96, 800.0], ["TopMetal1", 1318.96, 1000.0], ["TopMetal1", 1369.12, 200.0],
    ["TopMetal1", 1369.12, 400.0], ["TopMetal1", 1369.12, 600.0], ["TopMetal1", 1369.12, 800.0], ["TopMetal1", 1369.12, 1000.0],
    ["TopMetal1", 1419.28, 200.0], ["TopMetal1", 1419.28, 400.0], ["TopMetal1", 1419.28, 600.0], ["TopMetal1", 1419.28, 800.0],
    ["TopMetal1", 1419.28, 1000.0], ["TopMetal1", 1469.44, 200.0], ["TopMetal1", 1469.44, 400.0], ["TopMetal1", 1469.44, 600.0],
    ["TopMetal1", 1469.44, 800.0], ["TopMetal1", 1469.44, 1000.0], ["TopMetal1", 1519.60, 200.0], ["TopMetal1", 1519.60, 400.0],
    ["TopMetal1", 1519.60, 600.0], ["TopMetal1", 1519.60, 800.0], ["TopMetal1", 1519.60, 1000.0], ["TopMetal1", 1569.76, 200.0],
    ["TopMetal1", 1569.76, 400.0], ["TopMetal1", 1569.76, 600.0], ["TopMetal1", 1569.76, 800.0], ["TopMetal1", 1569.76, 1000.0],
    ["TopMetal1", 1619.92, 200.0], ["TopMetal1", 1619.92, 400.0], ["TopMetal1", 1619.92, 600.0], ["TopMetal1", 1619.92, 800.0],
    ["TopMetal1", 1619.92, 1000.0], ["TopMetal1", 1670.08, 200.0], ["TopMetal1", 1670.08, 400.0], ["TopMetal1", 1670.08, 600.0],
    ["TopMetal1", 1670.08, 800.0], ["TopMetal1", 1670.08, 1000.0], ["TopMetal1", 1720.24, 200.0], ["TopMetal1", 1720.24, 400.0],
    ["TopMetal1", 1720.24, 600.0], ["TopMetal1", 1720.24, 800.0], ["TopMetal1", 1720.24, 1000.0], ["TopMetal1", 1770.40, 200.0],
    ["TopMetal1", 1770.40, 400.0], ["TopMetal1", 1770.40, 600.0], ["TopMetal1", 1770.40, 800.0], ["TopMetal1", 1770.40, 1000.0],
    ["TopMetal1", 1820.56, 200.0], ["TopMetal1", 1820.56, 400.0], ["TopMetal1", 1820.56, 600.0], ["TopMetal1", 1820.56, 800.0],
    ["TopMetal1", 1820.56, 1000.0], ["TopMetal1", 1870.72, 200.0], ["TopMetal1", 1870.72, 400.0], ["TopMetal1", 1870.72, 600.0],
    ["TopMetal1", 1870.72, 800.0], ["TopMetal1", 1870.72, 1000.0], ["TopMetal1", 1920.88, 200.0], ["TopMetal1", 1920.88, 400.0],
    ["TopMetal1", 1920.88, 600.0], ["TopMetal1", 1920.88, 800.0], ["TopMetal1", 1920.88, 1000.0], ["TopMetal1", 1971.04, 200.0],
    ["TopMetal1", 1971.04, 400.0], ["TopMetal1", 1971.04, 600.0], ["TopMetal1", 1971.04, 800.0], ["TopMetal1", 1971.04, 1000.0],
    ["TopMetal1", 2021.20, 200.0], ["TopMetal1", 2021.20, 400.0], ["TopMetal1", 2021.20, 600.0], ["TopMetal1", 2021.20, 800.0],
    ["TopMetal1", 2021.20, 1000.0], ["TopMetal1", 2071.36, 200.0], ["TopMetal1", 2071.36, 400.0], ["TopMetal1", 2071.36, 600.0],
    ["TopMetal1", 2071.36, 800.0], ["TopMetal1", 2071.36, 1000.0],
]
