.. list-table::
   :header-rows: 1

   * - unit
     - LANES=4 instances
     - LANES=3 instances
     - LANES=4 cells
     - LANES=3 cells
   * - fyne_eq (own logic)
     - 1
     - 1
     - 261
     - 231
   * - eq_ahb_regs
     - 1
     - 1
     - 845
     - 856
   * - eq_cdc_bridge
     - 1
     - 1
     - 1,925
     - 1,867
   * - eq_clock_gate
     - 67
     - 60
     - 67
     - 60
   * - eq_delay_line
     - 2
     - 2
     - 2,043
     - 2,009
   * - eq_error
     - 1
     - 1
     - 5,316
     - 5,324
   * - eq_fll
     - 1
     - 1
     - 4,456
     - 4,462
   * - eq_lane_adder
     - 1
     - 1
     - 1,353
     - 1,060
   * - eq_lock_monitor
     - 1
     - 1
     - 519
     - 525
   * - eq_loop_filter
     - 1
     - 1
     - 1,021
     - 1,004
   * - eq_mac_lane
     - 4
     - 3
     - 23,955
     - 18,557
   * - eq_nco
     - 1
     - 1
     - 1,460
     - 1,471
   * - eq_phase_detector
     - 1
     - 1
     - 918
     - 917
   * - eq_pilot_buffer
     - 2
     - 2
     - 102
     - 102
   * - eq_reset_sync
     - 2
     - 2
     - 8
     - 8
   * - eq_rotator
     - 1
     - 1
     - 5,612
     - 5,616
   * - eq_slicer
     - 1
     - 1
     - 175
     - 178
   * - eq_slot_timer
     - 1
     - 1
     - 1,110
     - 1,101
   * - eq_sync2
     - 10
     - 10
     - 34
     - 34
   * - eq_tap_bank
     - 4
     - 3
     - 424
     - 318
   * - sum of units
     -
     -
     - 51,604
     - 45,700
   * - flat build
     -
     -
     - 51,202
     - 45,208
   * - SRAM macros, not in the counts above
     - 6
     - 5
     -
     -
