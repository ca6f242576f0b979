rtl/eq_sync2.sv
rtl/eq_reset_sync.sv
rtl/eq_clock_gate.sv
rtl/eq_tap_bank.sv
rtl/eq_pilot_buffer.sv
rtl/eq_slot_timer.sv
rtl/eq_delay_line.sv
rtl/eq_mac_lane.sv
rtl/eq_lane_adder.sv
rtl/eq_nco.sv
rtl/eq_rotator.sv
rtl/eq_slicer.sv
rtl/eq_error.sv
rtl/eq_phase_detector.sv
rtl/eq_loop_filter.sv
rtl/eq_fll.sv
rtl/eq_lock_monitor.sv
rtl/eq_ahb_regs.sv
rtl/eq_cdc_bridge.sv
rtl/fyne_eq.sv
