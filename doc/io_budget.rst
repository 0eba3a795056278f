keatite-vcat I/O budget sheet
=============================

Pad groups
----------

Every signal input is an ``sg13g2_IOPadIn`` and every output an ``sg13g2_IOPadOut16mA``. The
board loads each output (SD, SGRP, SVAL, SCLKO, SMISO and INTN) with 10 pF. Each group is timed
in the functional mode against one clock, taken at its pin:

* Line bus (west). LD[31:0], LSPE and LJ1 arrive 1.0 to 5.8 ns after LCLK rises and are captured
  by the ``line_rx`` input registers on the local LCLK tree.
* System bus (east). SD[31:0], SGRP[3:0] and SVAL are timed against SCLKO, which is CLK taken
  from the CLK tree and driven through its own output pad. The output delay is 4.6 ns at most and
  -1.0 ns at least. Each output register drives its pad through ``output_delay``, four
  ``sg13g2_dlygate4sd3_1`` cells (and SD then through the test multiplexer), so that the data
  lags SCLKO by at least 1.0 ns at the fast corner.
* SPI (north). SCSN and SMOSI arrive at most 40 ns after SCK rises. SMISO is launched on the
  falling edge of SCK and must be at its pin 40 ns before the next rising edge.
* Static ports (south). RSTN, TEST, SCAN_EN and INTN have no board budget. RSTN and INTN are
  bounded by one CLK period in the SDC, and TEST and SCAN_EN are held low by case analysis.

The budgets count from the clock's edge at its package pin, as the functional SDC does (pin
timing, with no reference pin). For the system bus that reference is SCLKO at its pad pin, so the
SCLKO pad and the CLK tree that feeds it are part of the clock terms.

How the sheet is made
---------------------

``make io-budget`` runs ``scripts/io_budget.tcl`` once per corner (``io-budget-slow``,
``io-budget-fast``), each in its own OpenROAD session. A session reads the cell, pad and SRAM
Liberty of its corner, the database (``BUDGET_DB``, by default the final one), and the functional
SDC with ``clock_tree_built`` at 1, so every clock is propagated. It reads ``BUDGET_SPEF`` when it
is set (by default the final stage's SPEF, once it exists), and estimates parasitics from the
placement otherwise. The table caption says which was used. The table goes to
``build/flow/own/io_budget_<corner>.rst`` and the full path reports beside it
(``io_budget_<corner>.paths``).

For each group and each of the max and min checks, the script takes the worst path between the
group's ports and its clock. Paths under ``set_max_delay``, such as the scan inputs on the LD
pads, are left out because they carry no board budget. The path is split as follows.

.. list-table::
   :header-rows: 1

   * - Column
     - Definition
   * - Edge
     - Capture edge less launch edge for setup and recovery. Launch edge less capture edge for hold
       and removal.
   * - Board
     - The SDC's input or output delay, as written.
   * - Pad
     - The pad cell's own arc, ``pad`` to ``p2c`` for an input and ``c2p`` to ``pad`` for an output.
   * - Wire
     - The rest of the data path between the register pin and the port: nets on both sides of the
       pad, buffers and logic. For an output it starts at the register's output pin, so it holds
       the delay cells and, on SD, the test multiplexer.
   * - Register
     - For setup and recovery, the launch clock arrival less the capture clock arrival, plus the
       setup or recovery time (inputs) or the clock-to-output (outputs), plus the uncertainty,
       less the pessimism removal. For hold and removal, the capture clock arrival less the launch
       clock arrival, plus the hold or removal time, less the clock-to-output, plus the
       uncertainty, less the pessimism removal. Each arrival counts from the clock's edge at its
       pin, so an input's launch arrival is zero.
   * - Slack
     - The timer's slack of that path.

The parts then add up as below. The script fails when they miss the timer's slack by more than
1 ps. The table rounds to the picosecond, so a row can be off its sum by 1 ps.

* Setup and recovery: Edge = Board + Pad + Wire + Register + Slack.
* Hold and removal: Edge + Board + Pad + Wire = Register + Slack.

A negative register part means the capture clock reaches its register later than the launch
side's clock and cell terms, which gives time back to the path.

The script also fails, printing a line that starts with ``FAIL`` and writing no table, on a
missing file, a missing clock or port, a group with no timed path, a report line that it cannot
parse, or a path without exactly one pad. ``make io-budget-negative`` runs it without a database
and with a copy of the SDC that has no SCLKO, and both runs must fail.

Figures
-------

The figures below come from run r18, on its clock tree database, with parasitics estimated from
the placement. They are not from extracted parasitics, and the figures of the routed database
will replace them.

Slow corner
~~~~~~~~~~~

.. list-table:: Slow corner, run r18, clock tree database, placement parasitics (ns)
   :header-rows: 1

   * - Group
     - Check
     - Worst port
     - Clock
     - Edge
     - Board
     - Pad
     - Wire
     - Register
     - Slack
   * - line
     - setup
     - LD[1]
     - LCLK
     - 12.860
     - 5.800
     - 1.107
     - 0.680
     - -0.961
     - 6.234
   * - line
     - hold
     - LD[10]
     - LCLK
     - 0.000
     - 1.000
     - 0.192
     - 0.450
     - 1.843
     - -0.202
   * - system
     - setup
     - SD[0]
     - SCLKO
     - 11.428
     - 4.600
     - 4.636
     - 5.096
     - -1.605
     - -1.299
   * - system
     - hold
     - SD[10]
     - SCLKO
     - 0.000
     - -1.000
     - 3.856
     - 2.825
     - 4.219
     - 1.462
   * - SPI in
     - recovery
     - SCSN
     - SCK
     - 50.000
     - 40.000
     - 1.520
     - 2.879
     - -1.824
     - 7.425
   * - SPI in
     - hold
     - SMOSI
     - SCK
     - 0.000
     - 0.000
     - 0.361
     - 0.760
     - 0.541
     - 0.580
   * - SPI out
     - setup
     - SMISO
     - SCK
     - 50.000
     - 40.000
     - 4.503
     - 2.213
     - 3.542
     - -0.258
   * - SPI out
     - hold
     - SMISO
     - SCK
     - 0.000
     - 0.000
     - 3.845
     - 1.686
     - -1.400
     - 6.931
   * - static
     - none
     - RSTN, TEST, SCAN_EN, INTN
     -
     -
     - no budget
     -
     -
     -
     -

Fast corner
~~~~~~~~~~~

.. list-table:: Fast corner, run r18, clock tree database, placement parasitics (ns)
   :header-rows: 1

   * - Group
     - Check
     - Worst port
     - Clock
     - Edge
     - Board
     - Pad
     - Wire
     - Register
     - Slack
   * - line
     - setup
     - LJ1
     - LCLK
     - 12.860
     - 5.800
     - 0.426
     - 0.551
     - -0.487
     - 6.570
   * - line
     - hold
     - LD[10]
     - LCLK
     - 0.000
     - 1.000
     - 0.073
     - 0.262
     - 1.154
     - 0.181
   * - system
     - setup
     - SD[0]
     - SCLKO
     - 11.428
     - 4.600
     - 1.976
     - 2.182
     - -0.261
     - 2.931
   * - system
     - hold
     - SD[10]
     - SCLKO
     - 0.000
     - -1.000
     - 1.428
     - 1.186
     - 1.979
     - -0.365
   * - SPI in
     - recovery
     - SCSN
     - SCK
     - 50.000
     - 40.000
     - 1.047
     - 1.350
     - -1.095
     - 8.698
   * - SPI in
     - hold
     - SMOSI
     - SCK
     - 0.000
     - 0.000
     - 0.134
     - 0.875
     - 0.565
     - 0.445
   * - SPI out
     - setup
     - SMISO
     - SCK
     - 50.000
     - 40.000
     - 1.933
     - 1.218
     - 2.267
     - 4.582
   * - SPI out
     - hold
     - SMISO
     - SCK
     - 0.000
     - 0.000
     - 1.421
     - 0.985
     - -0.687
     - 3.093
   * - static
     - none
     - RSTN, TEST, SCAN_EN, INTN
     -
     -
     - no budget
     -
     -
     -
     -

The script's notes for both corners:

* The system bus reference SCLKO is at its pin 6.120 ns (setup) and 6.817 ns (hold) after CLK
  rises at its pin at slow, and 2.886 ns and 3.237 ns at fast.
* The delay cells take 2.573 ns (setup) and 2.305 ns (hold) of the system bus wire part at slow,
  and 1.102 ns and 0.965 ns at fast.
* On LD[1], LD[10] and LJ1 the path passes a buffer (``hold37009``, ``hold36490``,
  ``hold36836``) before it reaches the pad. These hold repair buffers sit on the net between the
  package pin and the pad, and their delay is counted in the wire part.

Misses
------

Four rows miss at r18. The causes are read from the path reports.

.. list-table::
   :header-rows: 1

   * - Row
     - Slack
     - Cause
   * - System bus setup, slow, SD[0]
     - -1.299 ns
     - Besides the delay cells, the wire part holds the test select twice: two
       ``sg13g2_nand2_1`` from the output stage's own select (1.914 ns together) and the
       flow's ``scan_out_mux_0`` (0.576 ns). The specification's estimate (I/O budgets) allows
       0.1 to 0.5 ns from the delay cells to the pad.
   * - System bus hold, fast, SD[10]
     - -0.365 ns
     - The data falls through its pad in 1.428 ns while SCLKO rises through its own in 2.013 ns,
       and the four delay cells give 0.965 ns against the estimated 1.16 ns.
   * - Line bus hold, slow, LD[10]
     - -0.202 ns
     - LCLK reaches the input register 2.094 ns after its pin, against the estimated 0.6 ns for
       the LCLK pad and tree at slow.
   * - SPI output setup, slow, SMISO
     - -0.258 ns
     - The chip has 10 ns from the falling edge of SCK. SCK takes 2.810 ns from its pin to the
       shift register, 1.492 ns of it in its pad on a falling edge, and the SMISO pad takes
       4.503 ns.

The worst SPI input check is not a setup. It is the recovery of the shift registers' reset,
which SCSN releases, against the falling edge of SCK, 10 ns after the board's 40 ns.
