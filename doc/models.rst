keatite-vcat protocol models
============================

The table switch and the read pipeline are where requests from different sources meet on the
same state: host writes, commits, LCAS packets and group boundaries on the tables, and refills,
writes and output on the banks and the reassembly buffer. We check each in a small Murphi model
with rumur. ``make model`` runs ``model/run_models.sh``, which generates each checker with two
threads, compiles it with ``-O2 -mcx16``, and fails a model that reports an error, runs past five
minutes or cannot be built. It is not part of CI.

Fields that carry nothing in a state (an empty pipeline stage, a free slot, the group of a
disabled entry) are undefined, so that states that differ only there are counted once.

Table switch
------------

``model/table_switch.m`` holds 2 groups and 3 members, so that a member can move between the
groups while another keeps a group running. Members are a scalarset, and rumur folds states that
differ only in member numbering. The model starts three times: with no LCAS group, with group 0
in LCAS mode and with group 1 in LCAS mode.

Each actor is a set of rules that can fire in any order:

* the host writes any shadow entry at any time, during a commit too, and requests commits
* the line side delivers a good packet for any member, carrying payload or not
* each group's read side starts (with members, no pending commit and no commit under way),
  reaches its boundary (MFI1 = 8) and pauses there when a commit is due, or stops for lock loss,
  overrun or GROUP_RESET
* the commit engine takes one commit at a time, lowest group first: a refusal check over all
  members at once, then the walk with the LCAS load, the copy or disable and the join check

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - A commit of g never changes a member that is enabled in another group, and a member
       enters g only when it is not enabled elsewhere.
   * - data
     - After a walk every active entry is the rule of doc/interface.rst applied to the entry
       before it and to the shadow entry as the LCAS load leaves it. A commit is refused exactly
       when such an entry enters g while its member is enabled elsewhere, and a commit that is
       not refused takes every entering member that no write or packet changed during the walk.
   * - order
     - The committed group does not run during its walk, a group runs only after it aligned,
       and a running group has members.
   * - no deadlock
     - From every state with work outstanding, a host that stops writing and only requests the
       commits of groups that members are leaving gets every commit taken within 24 engine
       steps. It may break a two-way move by withdrawing one member.

The model leaves out:

* sequence numbers and the sequence check, GID and the CRC; a packet only carries payload or not
* packet tags: a packet applies at any boundary, which covers every match and mismatch of tags
* the member-by-member walk, which is two steps here (refusal check, walk). SPI frames are about
  350 cycles apart and a walk about 52, so at most one host write lands in a walk, and it acts on
  one member, for which landing before or after the visit are the two cases the model has.
* timing, such as the 64-cycle bound of a stopped group's commit
* the join check, whose outcome is a free choice

Read pipeline
-------------

``model/read_pipeline.m`` follows doc/plan.rst cycle by cycle from the writer to the output word.
Its size is 2 groups, 3 members in 2 banks (member m in bank m mod 2), frames of 2 member words of
4 bytes, regions of 6 words, a skew of 1 frame, D = 1 and 2 buffer slots a member. It starts from
every placement of the members in the groups (26, folded to 13 by swapping the groups), every
delay of 0 or 1 frame per member, and with member 0 locking one frame after the others or not.
A run allows one table change and one stop by lock loss or GROUP_RESET, which comes just after a
read of the group is picked, so that the read lands as late as it can.

.. list-table::
   :header-rows: 1

   * - Part
     - As modelled
   * - writer
     - One member word every third cycle in line order, a frame behind for a delayed member, into
       a one-word queue per bank. The writer stalls while the queue it needs is full. A member's
       words come 9 cycles apart, and a group of 3 needs two thirds of the reads it can make.
   * - banks
     - A read in the address register goes first and a queued write waits. The sequencer's
       mirror follows the macro's writes.
   * - refill
     - A cursor per group walks its rows in sequence order, and row r goes to slot r mod 2. A
       group is ready when it runs, has a free row (fewer rows ahead of the output row than
       slots, or as many at the last byte of the row past the cursor's member) and its member's
       word is written. Readiness is registered and cleared after a read, so a group reads at
       most every second cycle. One read a cycle, round robin over the groups.
   * - read pipeline
     - pick t - 1, request t, address register t + 1, macro t + 2, capture t + 3, buffer t + 4
   * - output
     - One word a cycle, round robin over running groups whose output row has landed. A word
       frees a member's slot when it takes the last byte of that member's word.
   * - boundary
     - The cursor's last read of the frame before a boundary is the sample point. A due commit
       stops the reads, the output runs to byte 0 of the boundary frame, the commit walks for 3
       cycles, and the group restarts at that byte and row.
   * - start and stop
     - An align walk and a start walk of 3 cycles each. F is the oldest latest frame, F + 1 when
       a member already has more than D words of F, and every member must hold F from its
       start. The start job checks that F is still held. A stop drops the group's buffer words,
       and reads on their way still land.

A readiness check is about five edges older than the macro read that follows it, so reads keep
one word of each region clear (GUARD), as the chip's overrun at 341 words does.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - A refill lands only in a free slot, and every slot of a group is empty when it restarts
       at a boundary.
   * - data
     - Every macro read returns a written word, the one by (member, frame, row) that it was
       sent for, and every output byte comes from the right word.
   * - order
     - The cursor reads each member's words in order, and each group's output follows its
       stream, which the data check compares word by word.
   * - no deadlock
     - A running group keeps up with its writer (no region is overrun), and a running group
       whose next row is written sends its next word within 12 cycles.

The model leaves out:

* the scanner: overrun and stops are seen in their cycle, not up to 48 cycles late, and lock
  loss is one stop a run
* the single engine: each group walks on its own, so jobs of two groups can overlap
* sequence numbers (they follow member order), LCAS and LINE_RESET
* the half word at the end of a frame, the line FIFO and the corner turn
* groups of more than 3, so the refill bypass at the last byte of a row is never taken: with 3
  members or fewer an output word never starts at the last byte of a member word
* PREFETCH_WORDS = 0

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
     - Result
   * - table_switch
     - 4,231,940
     - 85.0 million
     - 148 s
     - no error
   * - read_pipeline
     - 7,654,127
     - 8.4 million
     - 102 s
     - no error

The machine was shared with other work, so the times vary by about a third. Every check was seen
to fail on a copy of the model with one rule taken out. For the table switch (run with 2 members
for speed) these were the rules of T1, T3, T4, T5, T7 and T8 below. For the read pipeline they
were a mirror that follows the write queue rather than the macro, a start before every member was
locked at F, a start without the rule for F + 1, a join without the join check, a restart without
the walks and a scheduler that skips a group.

Findings
--------

Each row is a counterexample that a model gave while it was written, with the rule that removed
it. T rows come from the table switch and P rows from the read pipeline.

.. list-table::
   :header-rows: 1
   :widths: 5 45 35 15

   * - Id
     - Trace
     - Rule
     - Where
   * - T1
     - Group 0 is stopped and its commit walk has copied member 0. The group starts on member 0
       alone, and the walk then adds member 1 to a running group.
     - A group does not align or start while its own commit is under way, not only while
       one is pending.
     - not yet stated: alignment now runs outside the engine
   * - T2
     - A host write to member 0 lands after the refusal check of group 0 and is copied by the
       walk. Naming another group, it takes the member out of its running group.
     - A write before the walk's visit counts now, a later one at the next commit, and a member
       that a write makes conflict is left unchanged.
     - interface, Requests that meet
   * - T3
     - Member 0 is enabled in group 0 and its shadow entry is disabled in group 1. Group 1's
       commit copies the disabled entry, and group 0 loses a member between its boundaries.
     - A commit of g leaves a member enabled in another group unchanged. Outside LCAS mode a
       disabled shadow entry names no group.
     - interface, plan
   * - T4
     - Group 0 pauses at its boundary, its commit starts, and a member loses lock. The end of the
       commit sets the group running again without alignment.
     - The end of a commit leaves a group that stopped during it stopped.
     - not yet stated
   * - T5
     - Stopped group 0 is refused because member 1 is still in LCAS group 1. It is tried again at
       once, lowest first, every time, so group 1 waits at its boundary for ever.
     - A refused stopped group is tried again only after the tables change.
     - interface
   * - T6
     - Member 0 moves from group 1 to 0 and member 1 from 0 to 1, and each commit is refused by
       the other. With group 1 in LCAS mode and member 1 bound for it, withdrawing member 1 does
       not help, since its packet enables it again.
     - The host splits a swap into a removal and an addition, withdrawing the member that is
       bound for the group without LCAS.
     - interface, in part
   * - T7
     - Member 0 is enabled in group 0 and disabled in LCAS group 1's shadow, and its packet
       carries payload. Group 1's refusal check sees a disabled entry, the load enables it, and
       the commit ends without the member and without COMMIT_REFUSED.
     - The refusal check judges each entry as the LCAS load will leave it.
     - plan
   * - T8
     - With the plan's retry after another group's commit, stopped group 1 is refused by a swap
       and the host withdraws a member by a SHADOW write. No other commit is due, and the pending
       request cannot be set again, so group 1 never commits.
     - A refused stopped group is also tried again after any SHADOW write and any new good
       packet.
     - interface, plan
   * - P1
     - Member 0 locks a frame after the others and member 1 is a frame behind. The group aligns
       on member 1's frame, which member 0 never wrote, and reads an unwritten address.
     - F must be a frame that every member holds from its start.
     - plan, Alignment and start
   * - P2
     - Member 1 leaves group 0 at a boundary and is put back at once. The group restarts within
       2 cycles, and two prefetch reads issued before the removal land in the emptied buffer, so
       a word of frame 2 goes out in frame 3.
     - A member's buffer is loaded again only after its reads on their way have landed. The plan
       holds this by draining at a boundary and by the walks between a stop and a restart.
     - plan; an RTL assertion is advised
   * - P3
     - With a writer that gives every member a word each third cycle, a member's region is one
       word short of full when a refill of its oldest word is decided. The member's next word
       reaches the macro first, and the read returns it.
     - Reads keep clear of the words that the writer can reach before the macro read. In the
       chip that is one word, which the overrun at 341 words leaves, but a read that is on its
       way when a region fills can return a new word.
     - interface (overwritten data at OVR)

P2 came from an earlier form of the model in which a stopped group could restart within 2
cycles. The final model has the plan's walks and finds it again only when a stop skips them. P3
came from a form whose writer gave a word every cycle. At the final writer's rate no region gets
near full, so the guard word is never needed there. The model's own errors (a refill slot counted
after its request was set, a boundary left pending on a stopped group, reads of members that were
not locked) are not listed.

What the models showed besides:

* In the read pipeline the join check and the rule that a late start waits for F + 1 are what
  keep a group clear of an overrun. Without either, a region overruns or an unwritten word is
  read.
* A draining group never reaches its boundary with reads on their way, because the output cannot
  pass a row that has not landed, so the plan's condition that every read has landed is implied.
  For the same reason no word can be scheduled during a commit.
* Registered readiness only limits how often a group reads. A group that could read every cycle
  makes no error at this size.

Decisions
---------

These are the rules the models needed that the specification did not state when they were
written. Those marked "not yet stated" in the findings must still be settled in
doc/interface.rst and doc/plan.rst.

* A commit under way counts as pending for alignment and start (T1).
* A commit takes each member's shadow entry as the walk visits it (T2).
* A commit of g never touches a member that is enabled in another group (T3).
* The refusal check uses the entries after the LCAS load (T7).
* The end of a commit does not restart a group that stopped during it (T4).
* A refused stopped group is tried again after any change of the tables: a commit of another
  group, a SHADOW write or a new good packet (T5, T8). The chip counts a packet once the scanner
  has taken it into the refusal check, and only if it changes a member's load enable, since no
  other packet can change the outcome.
* The host splits a swap of members between groups into a removal and an addition (T6).
* A member's buffer is not loaded while a read of it is on its way (P2).
* The bench does not compare a group's words in the cycles before its OVR is reported (P3).

Tests
-----

Each counterexample becomes a bench scenario. The expected words of one full case are in
tests/cases/model_expect.hex, written by ``python3 model/vcat_model.py --write-case
tests/cases/model_expect.hex``, and ``python3 model/vcat_model.py --self-test`` checks the
reference model against worked facts.

.. list-table::
   :header-rows: 1

   * - Finding
     - Scenario
   * - T1
     - No bench scenario times a commit walk against a start reliably, so the RTL asserts that a
       group never enters WAIT or RUN while its commit walk runs.
   * - T3
     - A member enabled in a running group, its shadow entry written disabled in another group
       (without LCAS, and with LCAS in that group and an IDLE packet), and that group committed.
       The running group keeps the member.
   * - T4
     - A member of a group loses lock while the group's boundary commit runs. The group stops
       with LOA and aligns again.
   * - T5, T8
     - A stopped group refused while its entering member is still in a running group, then the
       move withdrawn by a SHADOW write. The pending commit is taken.
   * - T6
     - Two members swapped in one change: both commits are refused, then done after a removal.
   * - T7
     - A member enabled in group A and disabled in LCAS group B's shadow, with a NORM packet for
       B. B's commit is refused with COMMIT_REFUSED[B], and A keeps the member.
   * - P1
     - A member that regains lock after the others, in a group with a more delayed member. The
       group starts on the first frame that every member holds.
   * - P2
     - A group stopped by GROUP_RESET just after a refill and released at once. Its first words
       after it aligns again are right.
