keatite-vcat design review
==========================

The plan was read against the requirements before any RTL was written, and every fault had to be
shown with a concrete failing case. The first reading (R1 to R12) covered ordinary operation,
limits and mode changes, and the budgets. The second (S1 to S5) worked event sequences of the
table switch and the write path. Every finding was fixed in doc/plan.rst or doc/interface.rst.

The column "Covered by" names the bench runs by their plusarg, with the scenario where a run holds
several (doc/verification.rst lists them), and the RTL assertions, Murphi models and sign-off
checks. The models run with ``make model`` (``model/table_switch.m`` and
``model/read_pipeline.m``). The status column gives the state of the covering runs at commit f37dc98, whose CI run passed
every bench run.

.. list-table::
   :header-rows: 1
   :widths: 4 27 6 22 23 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - One group of 48 with no prefetch word. Every member empties its word within the same 12
       output words and can be refilled only after that, so 48 refills at one read a cycle hold
       the output to 0.80 words a cycle against 0.833. The least-delayed region then overruns
       within a few frames.
     - high
     - PREFETCH_WORDS = 1, so the next word is read while the current one is output.
     - test=workload (goal ``output_word_margin``), test=groups16, ``make model``
       (read_pipeline.m)
     - Fixed. The covering runs pass at commit f37dc98.
   * - R2
     - 256 us of path delay plus up to 125 us of framer alignment shows as 3 frames of MFI for
       about 5% of phases. A 256-word region holds 2.69 frames, and the least-delayed member
       needs 285 + D words.
     - high
     - 341-word regions at slot x 341, an alignment window of 3 frames, D up to 32, 24 words
       spare.
     - test=mixed (differential delay, 8 members 0 to 3 frames apart)
     - Fixed. The covering runs pass at commit f37dc98.
   * - R3
     - J1 at pointer value 100. The 48-word half block at a frame end fills its macro in 54 cycles
       while the other macro still needs 96 reads, and about 26 words wait against an 8-word
       FIFO. Words are lost every frame for most J1 positions.
     - high
     - 32-word line FIFO.
     - test=mixed (J1 at SPE word 3,600), the line FIFO's overflow assertion
     - Fixed. The covering runs pass at commit f37dc98.
   * - R4
     - System bus hold at the fast corner. SCLKO leaves the tree root and its pad rises in
       1.84 ns while a data pad falls in 1.50 ns, so data lags SCLKO by about -0.1 ns against
       the 1.0 ns that the minimum output delay needs. Clocking the output registers later
       breaks the insertion limit.
     - high
     - A fixed delay of about 1.2 ns (fast) and 2.6 ns (slow) between each output register and
       its pad.
     - sign-off timing of the system bus at both corners, the I/O budget in doc/plan.rst
     - Fixed in the plan. Sign-off timing not yet run.
   * - R5
     - After reset the active table is empty, so group 0 has no read frame and no boundary, and
       a first commit never comes. Likewise a group stopped by a member's lock loss waits
       forever for the commit that removes the member.
     - high
     - A commit request per group. A running group takes it at its boundary and a stopped group
       at once. Alignment is judged on the members after any pending commit.
     - test=mixed (bring-up, lock loss), test=resets (bring-up after RSTN), test=spi (commits of
       stopped groups), ``make model`` (table_switch.m)
     - Fixed. The covering runs pass at commit f37dc98.
   * - R6
     - GROUP_RESET late in a frame with members 2 frames apart. The group starts on F at once
       while the least-delayed member is already overwriting F. Any start after word 66 fails,
       about 30% of start times.
     - medium
     - Reading starts at the point where the most-delayed member's count in F reaches D. A group
       that becomes ready later waits for F + 1.
     - test=mixed (differential delay, GROUP_RESET from word 75 to 86), ``make model``
       (read_pipeline.m)
     - Fixed. The covering runs pass at commit f37dc98.
   * - R7
     - A member moves between two groups whose boundaries are a frame apart. Copying its entry
       at either boundary leaves the old group with a member the source no longer sends, or
       adds it to the new group a frame early.
     - medium
     - At group g's commit a member whose shadow group is not g is disabled and one whose shadow
       group is g is copied. A move leaves at the old boundary and joins at the new one.
     - test=mixed (move), ``make model`` (table_switch.m)
     - Fixed. The covering runs pass at commit f37dc98.
   * - R8
     - The 2048x64 input hold is up to 1.06 ns (slow) and 0.41 ns (fast) against 0.38 ns and
       0.16 ns of clock-to-Q. With the macro clocked with its registers about 139 pins a bank
       fail by 0.75 ns and 0.31 ns, and repair needs 1,100 to 2,200 delay cells.
     - medium
     - Each macro is clocked at least 0.8 ns (slow) and 0.35 ns (fast) before its pin and
       capture registers.
     - sign-off hold at the fast corner, the clock-arrival report of each bank against its
       registers after the clock tree
     - Fixed in the plan. Clock tree and sign-off timing not yet run.
   * - R9
     - The host drops SCSN as RSTN rises, 1 ns before the first SCK edge. The bit counter leaves
       reset before the shift register and the write lands one bit off, on another register.
     - medium
     - The SPI logic leaves reset only while SCSN is high, so a frame that overlaps the release
       is ignored.
     - test=spi (RSTN rising in the middle of a write), test=resets (read of ID 100 ns after
       RSTN rises)
     - Fixed. The covering runs pass at commit f37dc98.
   * - R10
     - The read pipeline put the DOUT capture and an east-edge register on one edge. Counted in
       series, a request reached the buffer in 5 cycles, exactly the limit.
     - low
     - The east-edge register is removed. The capture registers drive the return bus, and the
       latency is 4 cycles.
     - the RTL assertion that a fill follows every read request four edges later
     - Fixed at f37dc98, then taken back: the bank return merge is now registered once in the
       reassembly buffer to meet the clock (run r15), so the latency is 5 cycles, exactly the
       limit, with no margin left. The assertion holds in every run.
   * - R11
     - Arrival is 0.8294 words a cycle, below 5/6. Once the backlog of 96 x D words drains, N/M
       falls towards arrival and 6N - 5M turns negative after about 24,700 x D cycles for any
       design.
     - low
     - The workload starts at D = 32 and counts exactly 10,000 cycles from the first valid word.
       Its backlog of 3,072 words lasts at least 18,000 cycles.
     - the FIGURE lines of test=workload and the goal ``output_word_margin``
     - Fixed. 9,952 words in 10,000 cycles at commit f37dc98 (6N - 5M = 9,712).
   * - R12
     - The strips and banks summed to 2,789 um with halos against 2,693 um from 52%
       utilization, and the storage alone held more flops than the area assumed.
     - low
     - The core width is derived from the synthesized area by formula, halos included. The
       estimate now counts about 20,600 flops, a core about 3,170 um wide.
     - ``make cell-count``, the floorplan script's derivation of the die, ``make
       check-floorplan``
     - Fixed. The first synthesis gave 2.04 mm2 of cells with scan flops and a core 3,389.76 um
       wide (runs/r09_placed.rst); the check passes in CI.
   * - S1
     - A legal order puts SQ 0 to 5 on members 0, 8 to 40 (all in bank 0), SQ 6 to 11 on bank
       1 and so on. Each stretch of output refills from one bank, and with one write queue for
       all banks the head word waits behind that bank's reads. Only 8 writes go in 48 cycles
       against 24 from the corner turn, which stalls until the line FIFO overflows.
     - high
     - One write queue of four words per bank. One write a cycle goes, round robin among the
       banks free of reads.
     - test=workload, which uses that order, and the line FIFO's overflow assertion
     - Fixed. The covering run passes and the assertion holds at commit f37dc98.
   * - S2
     - A running group has member A writing frame F and member B writing F + 3 and reads at A's
       pace. A commit removes A and adds C, which is writing F + 6. The group reads on near F,
       which C's region no longer holds, so C starts on overwritten words.
     - high
     - At the commit every joining member must be locked and still hold the start of the
       group's next read frame. Otherwise the group stops with LOA and aligns again.
     - test=mixed (join), ``make model`` (read_pipeline.m)
     - Fixed. The covering runs pass at commit f37dc98.
   * - S3
     - A member moves from group A to group B and B's boundary comes first. It is copied into B
       while still active in A, so A goes on reading a member that now carries B's payload.
     - medium
     - B's commit is deferred, with COMMIT_REFUSED[B] set, while a member entering B is still
       enabled in another group. It is tried again at B's next boundary, or after the next
       commit of another group if B is stopped.
     - test=mixed (move), test=spi (a refusal and its retry), ``make model`` (table_switch.m)
     - Fixed. The covering runs pass at commit f37dc98.
   * - S4
     - The control packet runs from MFI1 = 8 to MFI1 = 7 and the source switches at MFI1 = 8.
       Applied at the next multiframe after the one it arrived in, every LCAS change lands
       eight frames late.
     - high
     - The boundary is the read side entering MFI1 = 8. A packet is tagged with the MFI2 of its
       last frame and applied at the boundary with that MFI2.
     - test=mixed (LCAS, the member set changes exactly at MFI1 = 8), ``make model``
       (table_switch.m)
     - Fixed. The covering runs pass at commit f37dc98.
   * - S5
     - A write waits in its bank's queue while reads take the bank. If the word counted as
       written when it was queued, a refill could read the address first and return the older
       word.
     - medium
     - A word counts as written only from the commit event, sent in the cycle the write goes to
       the bank, before any read that it enables.
     - ``make model`` (read_pipeline.m), the byte comparison of every run, test=groups16 at
       D = 1 where reads follow the writer by one word, the RTL assertion ``read_after_commit``
       in the deskew writer (a bank read never targets a word whose write waits in a queue
       without its commit event)
     - Rule in the RTL, held by the assertion in every run. The assertion was seen to fail on a
       copy of the writer that sent the event when the word was queued. No bench run can force a
       read onto a queued write from the pins.

The flow stops at placement, so no sign-off timing exists yet for R4 and R8. doc/models.rst gives
the model runs.

Also checked and found to close: the die height of 4,160 um, the pad count per side, the DOUT
capture beside each bank, the wires and tracks in the channels, the line input and SPI budgets,
CLK insertion of about 2.8 ns against 3.5 ns, and static IR drop.
