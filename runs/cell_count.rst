Synthesized cells by unit
=========================

Cell counts leave out pads and SRAM macros. Area is standard-cell area in um2 at the
slow corner, before scan replacement, tree and repair.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (PREFETCH_WORDS=1)
     - Flops (PREFETCH_WORDS=1)
     - Area (PREFETCH_WORDS=1)
     - Cells (PREFETCH_WORDS=0)
     - Flops (PREFETCH_WORDS=0)
     - Area (PREFETCH_WORDS=0)
   * - u_reset_ctrl
     - 67
     - 17
     - 1272
     - 67
     - 17
     - 1272
   * - u_line_rx
     - 5923
     - 1209
     - 98642
     - 5923
     - 1209
     - 98642
   * - u_member_tracker
     - 11392
     - 3242
     - 231134
     - 11400
     - 3242
     - 231210
   * - u_corner_turn
     - 2295
     - 672
     - 47111
     - 2299
     - 672
     - 47142
   * - u_deskew_writer
     - 13513
     - 2567
     - 217585
     - 13516
     - 2567
     - 217688
   * - g_bank
     - 1496
     - 1136
     - 58416
     - 1496
     - 1136
     - 58416
   * - u_spi_slave
     - 244
     - 67
     - 4683
     - 244
     - 67
     - 4683
   * - u_host_regs
     - 1621
     - 308
     - 26473
     - 1621
     - 308
     - 26473
   * - u_group_sequencer
     - 36454
     - 6303
     - 581600
     - 36525
     - 6303
     - 582859
   * - u_reassembly_buffer
     - 22837
     - 6448
     - 454275
     - 12232
     - 3280
     - 245811
   * - u_deinterleave_xbar
     - 6934
     - 37
     - 58570
     - 6934
     - 37
     - 58570
   * - u_output_stage
     - 354
     - 37
     - 5418
     - 354
     - 37
     - 5418
   * - core total
     - 103131
     - 22043
     - 1785187
     - 92612
     - 18875
     - 1578192
