keatite-vcat verification
=========================

The chip is verified by one self-checking testbench, ``keatite_vcat_tb`` in
tb/keatite_vcat_tb.sv, written from the keatite-vcat interface specification alone. It drives the
pins as a framer, a host and a system-bus receiver would, and it knows nothing of the RTL inside.
Every output word of every group is predicted and compared byte for byte. Register reads are
compared with a model of the tables, the tracker and the alarms that the bench keeps from what it
has sent.

Testbench
---------

Clocks and reset
~~~~~~~~~~~~~~~~

CLK runs at 11.428 ns, LCLK at 12.86 ns and SCK at 100 ns during SPI frames only, idle low. The
bench stops with ``BENCH FAIL`` when ``+period_ns`` gives another CLK period, because its CLK
half period is a constant (see Simulation time). Every run starts with RSTN low. RSTN rises on
a falling LCLK edge, half a cycle away from the edges that sample the line, so that the line
reset ends in a known cycle (1.03 us into the run, 5.40 us in test=spi). SCLKO is compared with
CLK at every LCLK edge, since the two clocks never share an edge.

Line source
~~~~~~~~~~~

The line source builds an STS-48 frame of 9,720 words per 125 us: 9 rows of 36 overhead words
with LSPE low and 1,044 SPE words with LSPE high. The 48 SPEs are aligned, so LJ1 is high on the
same 12 words for every member. The J1 position is chosen per run and counts LSPE words only, so
with J1 in mid-row each SPE straddles rows and line frames. The first J1 group comes at line word
200, about 100 words after the line reset ends, except where a run places it at the end of a
reset (see Line reset).

In test=workload, test=groups16 and test=mixed the overhead is cut to 20 words a row and the 16
words saved are sent as four gaps of 4 LSPE-low words inside the SPE, before SPE words 301, 502,
663 and 904 of each row. The line FIFO then pauses at all four values of its write pointer
modulo 4, which exercises every bit of the Gray pointer while the read side waits on it. The
interface counts the SPE position in LSPE words, so the chip must not see the gaps. The gaps stay
clear of column 0 in every run, and the word after each gap carries payload.

Each member has its own MFI, the line frame count plus an offset. A member that is k frames
behind another simply carries an MFI k lower. Runs choose offsets so that every member meets
MFI1 = 0 and 1 early and locks within three frames. After a line reset or RSTN the bench may
renumber the members, which the chip must treat as a fresh start.

H4 carries MFI1 in its low nibble and, by MFI1, MFI2, CTRL, the CRC-8 and SQ in its high nibble,
all other nibbles zero. Every member sends a complete control packet with a correct CRC.
Non-LCAS members send CTRL = FIXED and their sequence number as SQ. A run can change CTRL and SQ
from a given packet tag on, corrupt one packet's CRC, or send a wrong MFI1 in chosen frames.

A run can also cut a line frame short, with the next J1 group after a given number of SPE words as
a pointer jump with new data flag gives it, or hold LSPE low for part of a frame (loss of signal)
while the far end goes on and the next J1 group comes where it always does. LJ1 is low on the word
before an early J1 group, so that a cut inside the J1 group is seen as a second group. Every
member's MFI runs on in both cases.

Expected data
~~~~~~~~~~~~~

Payload byte b (0 to 755) of member m in its frame with multiframe indicator mfi is the test
payload rule, which the reference model uses as well::

    x    = (m << 22) | ((mfi mod 4096) << 10) | b
    h    = (x * 0x9E3779B1) mod 2^32
    byte = h[31:24]

Path overhead other than J1 and H4 and the fixed stuff columns carry the same hash with b at 760
and above, so a byte taken from the wrong column shows as a mismatch. For a group of N members
the expected output word w of frame F holds group bytes 4w to 4w + 3, and group byte i is byte
i / N of the member whose sequence number is i mod N.

Line reset
~~~~~~~~~~

The line side leaves reset 16 LCLK cycles after RSTN rises or after the write that clears
LINE_RESET takes effect. The bench counts these cycles as rising LCLK edges after the event, so
the first word taken is the one sampled on the 17th edge. The first J1 group is taken as a frame
start only when an SPE word without LJ1 was taken after the reset ended and before it. Words and
H4 bytes of a frame that is not taken do not reach the tracker model.

A write takes effect anywhere from the 40th SCK edge to 8 CLK cycles later. The bench therefore
follows the line side from both ends of that window, and a J1 group for which the two disagree
is a bench error. Four releases are placed on the exact cycle:

* The first RSTN of test=resets. The SPE word before the first J1 group is sampled on the 17th
  edge, so the group must be taken and the groups must start on line frame 2.
* LINE_RESET in test=resets. The clearing write is timed so that the SPE word before the J1
  group is sampled in the first cycle after the latest end of the line reset, so the group must
  be taken.
* RSTN and LINE_RESET in test=spi. The J1 group itself is sampled in the first cycle after the
  earliest end, so the chip must drop it. Members 1 and 2 carry CTRL = NORM only in those two
  frames, and MEMBER_RX must not show it after their H4.

Each direction has been seen to fail on a bad input. Built with 17 cycles instead of 16, the bench
fails test=spi on member 1's CTRL, and with 15 it fails test=resets because the groups miss line
frame 2.

Host
~~~~

One SPI driver serves every access in mode 0, 40 bits at 10 MHz, with SCSN high for 100 ns
between frames. SMISO is checked low between frames and at every sampled bit outside a read's
data field. Writes that act on the bench's model (GROUP_RESET, LINE_RESET) are applied to the
model 8 CLK cycles after the 40th SCK edge, where the specification says they take effect at the
latest. A commit of stopped groups is given 64 cycles plus 56 for each commit queued with it
before the model applies it. Scenarios take the port one frame at a time, in turn. A frame can
be given a start time, which the timed releases of LINE_RESET and the SHADOW writes of the commit
cases in test=overrun use.

Model
~~~~~

The bench keeps what the chip must keep, from the bytes it sends:

* lock per member, by the rule of the interface specification, and the first frame whose J1 came
  while locked
* the latest good control packet per member, its tag and content
* the shadow and active tables, pending commits and refused commits
* the expected sticky alarms

Commits are applied by the rules of the section Table switch and commit. A stopped group's
commit is applied once the host write has taken effect. A running group's commit is applied
when its output reaches a frame with MFI1 = 8, with the LCAS load first, then the refusal test,
the copy, and the check of every joining member (locked, and holding the start of the frame the
group reads next). A member enabled in another group is never touched by the copy, and outside
LCAS mode a disabled shadow entry names no group. A refused stopped group is tried again after a
commit of another group, a SHADOW write or a new good packet.

A SHADOW write can be placed while the stopped commits of one COMMIT write are under way. They
run lowest group first, and the bench takes the sequencer's 51 cycles a commit with the refusal
check 2 cycles into it, counted between the 40th SCK edges of the two writes, and keeps 16
cycles clear of either side. The model applies the commits that end before the write with the
old entry and the others after it. In the walk of the committing group the write counts at
this commit if it lands before the walk visits the member, and at the next one otherwise, and a
member that it makes conflict is left unchanged without COMMIT_REFUSED. The walk starts wherever
the chip's member scanner is, so the visit cannot be placed from the pins. The model therefore
works out both outcomes and fails the run as a bench error where they differ, and also where
the write may meet the refusal check of a group that handles the member.

Checker
~~~~~~~

The checker keeps a scoreboard per group. A group with members is waiting for its start, and
its first word must be word 0 of the frame that the alignment rule gives:

* the frame is the oldest current MFI of its members, and no two members are more than 3 frames
  apart
* every member was locked at the J1 of its copy of that frame
* the line has sent at least 8 x D bytes of the frame to the members, D being START_DEPTH as the
  chip acts on it
* the word comes within 400 cycles of the latest start point of the frame, plus 120 cycles for
  each other group that starts or commits at that start point

The start point, where the members in F have D words of it written, cannot be seen at the pins.
The bench takes it to lie between the moment the line has sent D member words of F (8 x D bytes
a member) and the moment it has sent D + 2. The two words cover the write path, in which the
corner turn hands a block of 8 bytes a member on while the next block arrives (about 100 cycles)
and the line FIFO and the bank queues add a few tens of cycles. Two words on the line take at
least 216 cycles.

A group whose last commit was done before the earliest start point of F, and whose members allow
F, must send word 0 of F within the same allowance after the latest start point. The bench checks
every waiting group at that time in every frame and fails one that has not begun, so a start one
frame late is caught as well.

The groups that count against a start point are noted at its earliest moment, before any group
can begin the frame, and added to as the frame goes on:

* every waiting group whose members allow the frame, and every group that then starts in it
* every stopped group with a commit pending and not refused, or whose commit or refusal the model
  applied in the 120 cycles before
* every running group in LCAS mode or with a commit pending whose oldest member enters a frame
  with MFI1 = 8
* every group whose commit or refusal the model applies after that, until the allowance has run
  out

A group is never counted against its own start. In test=groups16 all 16 groups start on one
frame, so each has 2,200 cycles. The count was seen to matter on a bad input, in an earlier form
of test=groups16 with delays of 0 and 1 frame: with 40 cycles for the group itself and 4 for each
other group, the run fails because group 0 begins 103 cycles after the latest start point with
100 allowed, and with 5 for each other group it passes. The model applies a requested commit of a
stopped group once the
64 + 56 x N cycles of the specification have passed, and a retried one (after GROUP_RESET is
released or another group commits) at once. Either counts as done 120 cycles later, which covers
the 64 cycles of a retry and 56 for a running group's commit under way ahead of it.

Two more rules hold at a start. A stopped group never starts while its commit is pending or
under way, so a first word that comes while the model still holds a pending commit applies that
commit before the word is checked. A group that was released from GROUP_RESET, or whose commit
was written, after the latest start point of F must not begin F. The bench takes the 40th SCK
edge of the write as the earliest moment the group can be aligned. Built to expect the start one
frame later than the rule gives, test=mixed fails on the late releases of groups 15 and 7 and on
the late commit of group 14.

From then on every word is compared, frame after frame, and the member set changes exactly where
the model commits. A stop is expected only where the specification stops the group. GROUP_RESET
lets at most 3 more words through, LINE_RESET 8 and a loss of lock 64, counted from the bench's
own view of the event. A group that comes within reach of an overrun may send up to 256 more
words, which are not compared (see Readings), and must report OVR and LOA. After that the next
word must be a fresh start. test=overrun compares every word however far the output falls
behind. A running group that sends nothing for 4,000 cycles fails, and so
does any word from a group without members or a word while RSTN is low. SD and SGRP must be zero whenever SVAL is low.

A group frame that holds a member frame cut short, or hit by a loss of signal, has no defined
content and is not compared. Such frames are open from the oldest to the newest current MFI of
the group's members at the cut. After them the group may run on, and then every word is
compared, or stop with LOA and begin again. A restart is recognised by its first word, which
must be word 0 of an open or later frame, and every word after it is compared. A member aligns
again only on frames after its own short one, so a restart on an open frame fails.

Register checks read GROUP_STATUS (state and N), GROUP_FRAME, ACTIVE, SHADOW, MEMBER_MFI,
MEMBER_RX, LOCK, COMMIT and every alarm register, and compare INT_STATUS with the alarm registers
and INTN with INT_STATUS and INT_ENABLE. Alarms that the specification leaves open, which are
CRC and SQC events of a first packet received only in part after a reset, and LOA of a group
held by GROUP_RESET or kept out of alignment, are masked.

Every run ends with ``BENCH PASS`` when nothing failed. A failure prints ``BENCH FAIL`` with the
run, the time, the group, frame and word, and the expected and seen values. A run stops after 8
failures, and a watchdog ends it with ``BENCH FAIL`` after a fixed number of frames.

Runs
----

The bench has eleven runs, named by their plusarg. The scenarios of the mixed run use their own
members and groups and run side by side, because the LCAS change and the SQC alarm each need a
second control packet 16 frames after the first, which holds that run to line frame 17.6. The
late lock of group 13 holds its start to line frame 18.3, and the second boundary of group 9
ends the run in line frame 22.1. Chip time is the simulated time at which the run ends.

.. list-table::
   :header-rows: 1
   :widths: 12 46 12 30

   * - Run
     - What it covers
     - Chip time
     - Items
   * - test=workload
     - All 48 members as group 0, D = 32, SQ 0 to 5 on members 0, 8, 16, 24, 32 and 40 (one
       bank) and so on, with SPE gaps. Counts SVAL over exactly 10,000 cycles from the first
       valid word and prints ``FIGURE output_words`` and ``FIGURE output_window_cycles``.
       GROUP_STATUS, GROUP_FRAME and INT_STATUS are read inside the window.
     - 0.41 ms
     - R1, R11, S1
   * - test=groups16
     - 16 groups of 3 with their own MFI numbering and scrambled SQ, committed together, so
       that 16 commits queue and 16 groups start on one frame, with SPE gaps. START_DEPTH
       written 0, which acts as 1, so every read follows the writer by one word. GROUP_STATUS
       of five groups before the start. After it group 0 is held by GROUP_RESET and drops its
       buffer words while the others run on, then GROUP_STATUS of four groups and GROUP_FRAME.
     - 0.29 ms
     - R1, S5
   * - test=mixed
     - J1 in mid-row (SPE word 3,600) and SPE gaps. START_DEPTH written 40, which acts as 32.
       Scenarios:

       * bring-up: groups of 1, 2, 3 and 5 members from reset to their first commit, and a
         group with SQ 0 and 2 that must not start and reports LOA
       * next boundary: group 9 (one member, MFI1 = 0 in line frame 0) takes a commit at its
         boundary into MFI 118. A second COMMIT is written in line frame 9, and the group must
         read on through MFI 125 into MFI 126 with the request pending, since the request
         waits for the boundary into MFI 128
       * lock loss: a member of group 6 sends a wrong MFI1 for three frames, loses lock, the
         group stops with LOA, the host removes the member and the group aligns again in the
         same frame, with LOM and LOA checked through INT_STATUS, INT_ENABLE, INTN and W1C
       * differential delay: 8 members 0 to 3 frames apart, ALIGN and WAIT read in
         GROUP_STATUS, GROUP_RESET from word 75 to word 86 of the most-delayed frame, after
         which the group must start on the next frame
       * move: a member moves from group 4 to group 1, whose boundary comes first, so group 1's
         commit is refused (COMMIT_REFUSED, interrupt) until the member has left and group 1
         is stopped
       * join: a member moves into group 14 whose read frame it no longer holds, so group 14
         stops with LOA, cannot align, and starts again once the host removes the member.
         Member 8 joins group 11 at its boundary at MFI 248 while three frames ahead of the
         read frame, and the group runs on with four members.
       * LCAS: group 8 in LCAS mode adds members 16 and 19 and drops member 43 with one packet,
         and the member set must change exactly at the frame with MFI1 = 8. SHADOW shows the
         loaded entries.
       * restart: group 7 is held by GROUP_RESET and released after its start point in line
         frames 11 and 12 and before it in line frame 13, and must begin line frames 12, 13 and
         13. The second late release comes one line frame and one CLK cycle after the first.
       * commit walk (T4): group 5 swaps the sequence numbers of members 0 and 22 at its
         boundary into MFI 558, at the end of line frame 8, where no other commit is due.
         GROUP_RESET takes effect 20 to 28 cycles after the group's last word of MFI 557, inside
         the walk. The commit is done while the group is held (COMMIT reads 0 and ACTIVE shows
         the swap), no word of MFI 558 leaves, and after the release the group starts again on
         MFI 558 in the new order.
       * late lock (P1): member 28 of group 13 is two frames ahead of member 27, so its MFI1 = 1
         falls before the first J1 taken and it locks only in line frame 15. Once the host has
         made the group valid, it stays in ALIGN through line frames 16 and 17 and starts in
         line frame 18 on MFI D12, the first frame that member 28 holds from its J1.
       * load preview: member 43 is enabled in LCAS group 8 and its first whole packet, in line
         frame 16, sends IDLE. Its shadow entry is moved to LCAS group 0 and enabled. Group 0's
         commit is not refused, takes the loaded entry (SHADOW 0001) and leaves the member in
         group 8, and the entry is put back before group 8's boundary.
       * LCAS refusal: group 0 in LCAS mode and without members is committed twice. Member 37,
         enabled in group 11 and sending IDLE, is left alone. Member 26, enabled in group 11
         and sending FIXED, makes the commit refused, and group 11 keeps it.
       * alarms: a bad CRC raises CRC, a changed SQ raises SQC, and a group whose members are 4
         frames apart stays in ALIGN
     - 2.77 ms
     - R2, R3, R5, R6, R7, S2, S3, S4, T3, T4, T7, P1, P2
   * - test=resets
     - Groups 1 and 7 at START_DEPTH 1, with group 1 and member 24 in bank 0, so that every
       read follows the writer by one word and meets the writes of its own bank. Group 7 waits
       for its start point with member 24 alone, and a commit that adds member 43 takes effect
       half a word before the earliest start point, so the group must start with both. RSTN
       released so that the SPE word before the first J1 group comes in the first cycle after
       the line reset. SCSN rising at bit 30 and a 39-bit frame, each followed by a read. LINE_RESET with
       LOCK read during it, cleared so that the SPE word before the next J1 group comes in the
       first cycle after the line reset. The members lock again on the next frame with no LOM,
       LOA is set and the groups start again on the frame after. RSTN once they run, with a
       commit of group 1 pending for its boundary and falling 24 cycles after the write that
       commits stopped group 5. After it a read of ID 100 ns after RSTN rises, then COMMIT,
       ACTIVE, GROUP_STATUS and other reset values.

       The table cases use the port while the groups wait. Their members (3, 5, 20, 21, 22,
       30, 31 and 42) send MFI1 = 8 in line frame 0, so they lock only in line frame 9 and
       their groups never start. Before the first start point: member slots 48 to 63 of
       SHADOW, ACTIVE, MEMBER_MFI and MEMBER_RX, two members with SQ 0 in group 2, a disabled
       shadow entry naming another group, and members 3 and 42 swapping groups 4 and 6, split
       by the host into a removal and an addition. While the members lock again after
       LINE_RESET, a refusal where the refused group is the lower one: member 20 is active in
       group 13 and its shadow entry moves to group 8, whose commit is refused. An unrelated
       commit of group 11 must then complete while group 8 stays refused and pending, and so
       must the commit of group 13 that releases member 20, after which group 8's retry goes
       through. INT_STATUS then shows the LOA of groups 1 and 7 alone.
     - 0.70 ms
     - S5, T1, T3, T5, T6
   * - test=spi
     - The line runs until the H4 of line frame 1 and is idle after it, and no member locks.
       A read while RSTN is low, and RSTN rising in the middle of a write (the write is ignored
       and the next frame is taken), placed so that the first J1 group comes in the first cycle
       after the line reset and must be dropped. LINE_RESET set by a write of FFFF and cleared
       so that the next J1 group is dropped as well. Beside these, reset values, the
       GROUP_RESET field, and commits of stopped groups including a refusal and its retry after
       another group's commit. RSTN rising in the middle of a write once more. The reference
       model's words are compared with the output rule at time zero.
     - 0.24 ms
     - R9, T5
   * - test=overrun
     - Commit cases first, while no group can start. A refused stopped group whose entering
       member is withdrawn by a SHADOW write must take its pending commit at once. Member 22,
       enabled in group 11, is moved to group 9 by a SHADOW write in group 7's walk while 16
       commits queue. Group 9 is refused, group 11 lets the member go and group 9 then takes
       it. The member is moved back through a refused commit of group 11 and a commit of group
       9. A second move to group 9 lands in group 9's own walk and leaves the member in group
       11, and group 9's next commit is refused. COMMIT, COMMIT_REFUSED, ACTIVE, SHADOW and
       GROUP_STATUS are read at each step. The entries are cleared by 280 us, before member 22,
       which locks in line frame 1, could start group 11.

       Then 16 groups committed together at D = 32: group 0 with 18 members, of which members
       0, 6 and 12 are 3 frames ahead of the others, and 15 groups of 2 with one member 3
       frames behind the other, so that every group starts on line frame 5. While they wait,
       unused addresses, field widths and frames of 20, 39 and 44 bits, with START_DEPTH,
       LCAS_MODE, INT_ENABLE and the SHADOW entry of member 17 put back. While the small
       groups drain their D rows, the output must keep group 0 inside the 24 spare words of
       its members' regions. Every word of every group is compared through line frame 6.5,
       and no group may report OVR or LOA or start twice. Group 0 came within 21 words of the
       line.
     - 0.88 ms
     - T2, T5, T8, P3
   * - test=join
     - START_DEPTH 1, so every group reads close behind its writers. A member with the same
       delay as a running group joins it at the group's boundary, eight times:

       * member 28 joins group 1 (member 14) by SHADOW and COMMIT, at MFI 148
       * member 47 joins group 3 (member 0), at MFI 2A8
       * groups 4 to 8 each take a member 14 places after their own, one boundary a line frame
         in line frames 10 to 14, so that the commit walk meets the scanner at five more phases
       * member 44 joins LCAS group 2 (member 4) by ADD, then NORM with SQ 1, at MFI 3B8

       With INT_ENABLE[3] set, each join must leave the group running with both members
       (GROUP_STATUS RUN with N = 2), ACTIVE as written, GROUP_LOA clear and INTN high. The
       output pause is judged as described under Join pause.
     - 2.22 ms
     - S5
   * - test=cut
     - Group 0 of 12 members 0 to 2 frames apart at D = 32. Line frame 5 is cut after 1,051
       SPE words (row 0 and seven words of row 1), so group frames BF3 to BF5 are open and BF6
       is the first whole one. The group must then send a whole frame after the open ones and
       be running. GROUP_LOA must be set if it began again and clear if it ran on, and LOA
       without a visible restart is accepted only after an output pause of at least 300
       cycles. The chip stops the group with LOA and begins again on BF6.

       Groups 1 to 7 run beside it, each led by one member 2 frames ahead of four others
       (members 1, 12, 23, 29, 34, 40 and 46). The leader has sequence number 4, so word 0 of
       a frame holds none of its bytes. After the cut only the leader's count of older frames,
       which restarts at 0 after the short frame, keeps the group from aligning on BF4 or BF5,
       and a restart there fails. The lagging members of groups 1, 3, 5 and 7 are 2 frames
       behind, so a wrong start comes while the group still counts as running, and those of
       groups 2, 4 and 6 are 1 and 2 frames behind, so it comes after the group is taken as
       stopped. With 47 members on the bus, group 0 reads only about 20% faster than the
       line, so the run waits until 0.3 of line frame 9 for its whole frame.
     - 1.18 ms
     - none
   * - test=cut_lspe
     - As test=cut with a loss of signal: group 0 of 8 members 0 and 1 frame apart, and LSPE
       low for SPE words 2,349 to 7,046 of line frame 4, which takes its H4 as well. Group
       frames 5E3 and 5E4 are open. The chip begins again on 5E5. Groups 1 to 4 are led as in
       test=cut, by members 0, 19, 26 and 47 one frame ahead of four others, and must not
       begin again on 5E4.
     - 1.00 ms
     - none
   * - test=cut_block
     - Groups 0, 4 and 8 of 8 members 0 to 2 frames apart at D = 32, with line frame 5 cut
       after 66 SPE words, inside its first eight payload columns, then line frame 10 cut after
       5 SPE words with LJ1 low on its last word, and later LSPE low for 2.99 frames from line
       frame 14, so that the J1 group of line frame 18 ends the frame begun at the chip's wrap
       after 97 words. After each short frame every group must report LOA and leave RUN within
       210 cycles of the LD word that completes member word 0 of the next frame. After each of
       the two cuts it must begin again at its start point on the first frame after the short
       one (3C6 and 3CB), with GROUP_FRAME equal to the MEMBER_MFI of its most delayed member.
       After the five-word frame the MEMBER_MFI of every locked member must show a step for
       both frame starts.
     - 2.08 ms
     - none
   * - test=apart4
     - 16 groups of 2 members 4 frames apart, each with its lagging member earlier in the
       corner turn's order, so that at a frame start the lagging member records its new frame
       first. Group 10 has members 29 (SQ 0) and 45 (SQ 1). With INT_ENABLE[3] set, the host
       commits all 16 after the members lock in line frame 5 and then reads GROUP_LOA and
       GROUP_STATUS 10 until line frame 9 (49 times each), clearing GROUP_LOA when it reads it
       set. GROUP_LOA must read 0, INTN must stay high and group 10 must stay in ALIGN.
     - 1.13 ms
     - none

The set simulates 12.89 ms of chip time. The model cases T4, P1 and the load preview of member
43 fit into test=mixed, and so does the second boundary of group 9, which ends that run 0.47 ms
after the start of group 13. P3 needs a run of its own, because every group must wait for
members that lock in line frame 4 and start with a full backlog. The host cases that need no
line traffic (T2, T8, the table cases and the register fields) use the port in test=overrun and
test=resets while their groups wait, so they add no chip time. The runs end as soon as their
last check is done, and register reads are made while traffic runs or while the chip waits for
lock. test=join, the three cut runs and test=apart4 each need a line of their own, because they
run at START_DEPTH 1, disturb every member or hold 16 groups in ALIGN.

Join pause
~~~~~~~~~~

At START_DEPTH 1 a running group's output waits for the line at every frame start, and in
test=join word 0 of a frame comes 119 or 120 cycles after the last word of the frame before.
Word 0 of the boundary frame also needs the joining member's word 0. The corner turn reads quad
q of a block in eight rounds, one read a cycle, and then sends the words of members 4q to
4q + 3 one a cycle (keatite-vcat plan, Corner turn). Member m's word of a block therefore comes
8 x (m div 4) + m mod 4 cycles after member 0's, and a joining member that comes L cycles after
the latest old member reaches its bank L cycles later.

The gap before word 0 of the boundary frame may exceed the longest gap of the four frames
before it by 64 cycles for the commit, which is the specification's figure for a commit with no
other under way, plus L. A joining member moves both ends of every later gap alike, so each frame
after the boundary that the group has begun, at least one, must come with the longest gap of the
four frames before it, plus one cycle for the drift of LCLK against CLK.

.. list-table::
   :header-rows: 1

   * - Group
     - Old and joining member
     - L
     - Gap at the boundary
     - Limit
     - Longest gap after
   * - 1
     - 14, 28
     - 30
     - 150
     - 214
     - 119
   * - 3
     - 0, 47
     - 91
     - 211
     - 275
     - 119
   * - 4
     - 9, 23
     - 26
     - 146
     - 210
     - 119
   * - 5
     - 16, 30
     - 26
     - 146
     - 210
     - 120
   * - 6
     - 19, 33
     - 30
     - 150
     - 214
     - 119
   * - 7
     - 22, 36
     - 30
     - 150
     - 214
     - 119
   * - 8
     - 27, 41
     - 30
     - 150
     - 214
     - 119
   * - 2
     - 4, 44
     - 80
     - 200
     - 264
     - 119

The longest gap of the four frames before was 120 cycles for every group, and every boundary
gap is exactly 120 + L, so the commit itself adds nothing that the pins show. A sequencer whose
join check requires the whole frame before the boundary to be written fails the run at five
boundaries, on GROUP_LOA and INTN. Its pauses of 174 to 243 cycles stay inside the limits,
because at D = 1 its stop and new start cost only 24 to 32 cycles more than the wait for the
line.

Simulation time
~~~~~~~~~~~~~~~

The longest run is test=mixed, which is held to line frame 22.1 by the second boundary of group
9. No run can reach that case sooner. A member locks at MFI1 = 1, so the first boundary a
running group can meet is its MFI1 = 8 in line frame 8, and the group must then read 14 more
frames (see Coverage).

Verilator spends its time in the design, not in the bench. The bench's own code is under 1% of
a profile of test=mixed, and the cost follows chip time whether the line carries traffic or not
(21.9 M instructions per us of chip time in test=workload and 22.0 M in the idle-line run of
commit 93a5e0f, counted with callgrind). Most of it goes to the clock gates, whose latches and
gated clocks are evaluated in Verilator's active region at every clock edge, and to the 625
triggers that are evaluated at every pass of that region.

Every delay in the bench is a constant. A single delay computed at run time, such as a CLK half
period taken from ``+period_ns`` or a wait of N cycles of it, makes Verilator copy the design's
registers into NBA shadow variables in the active region. That gave 2,518 shadow variables and
15,859 lines of code evaluated at every pass, against 342 and 44 lines with constant delays.
Computed waits therefore go through ``wait_ns``, which is made of constant steps from 1 ps to
1 us, and CLK has a constant half period. Every run prints the same lines as before the change,
to the ns. Instructions fell by 18% (17.95 M per us of chip time in test=overrun), and the
processor time fell much further, because the shorter code path suffers far less from a loaded
machine.

Sign-off runs the bench and reports the sum of the runs' processor times, as Verilator prints
them, as rtl_simulation_s:

.. list-table::
   :header-rows: 1

   * - Runs
     - Chip time
     - rtl_simulation_s
     - Machine load
   * - five runs before the model cases
     - 4.14 ms
     - 28.0 s
     - about 1
   * - the five passing runs of this set
     - 4.21 ms
     - 33.4 s
     - 13 to 21
   * - all six runs, test=retry failing early
     - 4.34 ms
     - 31.6 s and 40.0 s
     - about 8 and about 11
   * - all six runs passing
     - 4.47 ms
     - 28.2 s, 37.3 s and 39.2 s
     - 5 to 9
   * - all seven runs, with the cases T4, P1 and P3
     - 5.33 ms
     - 31.8 s
     - about 11
   * - all seven runs, with the second boundary of group 9 (commit 2f0dd46)
     - 5.80 ms
     - 48.4 s and 58.5 s
     - about 10 and about 16
   * - the same seven runs (commit 93a5e0f)
     - 5.80 ms
     - 34.0 s
     - about 5
   * - six runs, retry and table cases folded (commit 3f05de7)
     - 5.21 ms
     - 35.8 s and 41.3 s
     - about 6 and about 9
   * - six runs, constant delays (commit 62b917b)
     - 5.21 ms
     - 14.9 s
     - about 10
   * - ten runs (commit 7c214e3)
     - 10.70 ms
     - 46.3 s
     - about 5
   * - ten runs (commit c38c9ef)
     - 10.70 ms
     - 27.7 s
     - about 3
   * - ten runs, led groups in the cut runs (commit f1ea203)
     - 10.81 ms
     - 29.9 s and 37.1 s
     - about 4 and about 6
   * - eleven runs, frames that end in their first block (commit 0817c21)
     - 12.89 ms
     - 47.8 s
     - about 12

The rows up to commit 2f0dd46 were measured as the set grew. Every row up to commit 3f05de7 ran
with a computed CLK half period. The rows from commit 93a5e0f on come from ``signoff run --only
lock,design,bench``, with one job up to commit 62b917b and with the runs in parallel after it.
The ten runs of commit 7c214e3 were over the 40 s that
sign-off asks of the whole set, and test=mixed (12.0 s) and test=join (8.7 s) took the most. The last
two rows ran one after the other. The led groups of the cut runs add 0.11 ms of chip time and
their output words, and test=cut went from 2.8 s to 3.3 s and test=cut_lspe from 2.5 s to 2.7 s.
The last row ran in a clean clone beside two layout runs, so it is over the 40 s mark mostly
for the machine's load, and test=cut_block adds 2.08 ms of chip time.

Read cover
~~~~~~~~~~

Review item S5 is a read of a word whose write still waits in its bank queue. The chip counts a
word as written only when its write leaves the queue, and the RTL assertion
``read_after_commit`` fails a read of a queued address, so the case is met whenever a group
reads close enough behind the writer to want a word that is still queued. The bank queues
cannot be seen at the pins, so the bench counts that condition from the line and the output.
For every member word that leaves the chip it takes the words of that member that the line had
completed by the time its first byte left. A word that leaves before the line has completed
the word after next was read as soon as its write left the queue: the corner turn writes a
block of 8 bytes a member while the next block arrives. Every run prints the count as
``COVER reads_at_writer N of M member words``:

.. list-table::
   :header-rows: 1

   * - Run
     - Member words read at the writer
   * - test=join (D = 1)
     - 13,842 of 13,842
   * - test=groups16 (D = 1)
     - 1,134 of 1,182
   * - test=resets (D = 1)
     - 208 of 208
   * - test=mixed (D = 32, after each group has drained its backlog)
     - 33,059 of 63,670
   * - test=cut_lspe (D = 32, after the new start)
     - 3,848 of 8,360
   * - test=cut (D = 32, after the new start)
     - 1,758 of 14,332
   * - test=overrun
     - 227 of 8,988
   * - test=workload (the window ends before the backlog of 32 rows drains)
     - 0 of 5,036

test=spi and test=apart4 start no group. The figures come from the sign-off run on commit
7c214e3, and those of the two cut runs from commit f1ea203. The count shows that the runs keep
reads at the writer, not that a read took the bank while the write of its word waited. We
checked that on commit c755774 with a debug build (not kept) that recorded, for each bank, the last write to leave
its queue. In test=groups16 586 reads came within 10 cycles of the write of their own word, and
26 of those followed a write that had waited in its queue while a read took the bank, in banks
1, 2, 5, 6 and 7. In test=resets the count was 120 and 0, because its two groups leave the banks
free most of the time.

Review items that no run covers are covered elsewhere: R4 and R8 by sign-off timing, R10 by the
RTL's read-latency assertion and R12 by the floorplan checks. The read-pipeline and table-switch
models cover R6, R7 and S2 to S5 as well.

Model findings
~~~~~~~~~~~~~~

Each counterexample of the protocol models is driven at the pins where a run can reach it.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Finding
     - Run
     - Case and outcome
   * - T1
     - test=resets
     - Group 7 waits for its start point with one member, and a commit adding a second takes
       effect half a word before the earliest start point. The group must not start while the
       walk runs and must begin with both members, on F or, if the commit ends after the start
       point, on F + 1. It began on F with both.
   * - T2
     - test=overrun
     - A write that lands before a group's commit begins is part of that group's table. Member
       22 is enabled in group 11, COMMIT is written with all 16 bits, and SHADOW moves the
       member to group 9 in group 7's walk, about 380 cycles into the queue. Group 9 is refused
       (COMMIT_REFUSED[9]), group 11's own commit disables the member, and group 9 is tried
       again and takes it, so ACTIVE reads 8900. In a second queue of groups 0 to 9 the same
       move lands about 490 cycles after the COMMIT write, in the first half of group 9's own
       walk. The member stays in group 11 without COMMIT_REFUSED, and the write counts at the
       next commit of group 9, which is refused. Whether this write comes before or after the
       walk visits member 22 is not known at the pins, and both give this outcome. Placed 30
       cycles earlier, it meets group 9's refusal check and the run fails on COMMIT and
       COMMIT_REFUSED, which read 0200. The chip's check came between 466 and 468 cycles after
       the COMMIT write against 461 by the sequencer's figures.
   * - T3
     - test=resets, test=mixed
     - A member enabled in one group has its shadow entry written disabled in another, without
       LCAS (resets) and with LCAS and an IDLE packet (mixed). The other group commits, and the
       member keeps its entry and its output.
   * - T4
     - test=mixed
     - Lock is lost only at an H4, in row 5, while a running group's boundary commit starts
       within a few words of the frame start and lasts about 52 cycles, so no run can place a
       lock loss inside the walk. The run stops group 5 there with GROUP_RESET instead, which
       the model treats as the same stop. A group's frames end exactly one line frame apart, so
       the bench takes the boundary from the end of the frame before it (the prediction was 1
       cycle early). The run fails as a bench error if the boundary came after the write or a
       word of the next frame came before it took effect, and COMMIT must read 0 while the
       group is held, which shows that the walk had begun. Placed 30 cycles earlier, the write
       comes before the boundary and COMMIT keeps the request. Placed 90 cycles later, words of
       MFI 558 have left. Group 5 stays stopped after the walk and starts again in the new
       order once released.
   * - T5
     - test=spi, test=resets
     - A refused stopped group is retried after another group's commit, with the refused group
       above the other (spi) and below it (resets).
   * - T6
     - test=resets
     - Members 3 and 42 swap groups 4 and 6 and both commits are refused. The host removes one
       member from its group, a commit of another group retries both, and the member is added
       after.
   * - T7
     - test=mixed
     - Member 26 is enabled in group 11, and its shadow entry names LCAS group 0 disabled while
       its packet sends FIXED. Group 0's commit is refused with COMMIT_REFUSED[0] and group 11
       keeps the member.
   * - T8
     - test=overrun
     - Group 4 is refused because member 3 is still in group 6, and a SHADOW write withdraws
       the move. The pending commit must be taken without any other commit. The case of a new
       good packet is not driven, since it needs locked members and a 16-frame packet.
   * - P1
     - test=mixed
     - A member gains lock only at MFI1 = 1, so a member ahead of another locks first unless
       its first chance falls before the line is taken. Member 28 of group 13 is two frames
       ahead of member 27 and its MFI1 = 1 comes before the first J1 of the run, so it locks 14
       frames after member 27, in line frame 15. The group stays in ALIGN through line frames
       16 and 17 and starts in line frame 18 on MFI D12, the first frame that member 28 held
       from its J1. The checker holds every start to the rule that each member was locked at
       the J1 of F.
   * - P2
     - test=mixed, test=groups16
     - Group 7 of the mixed run is held by GROUP_RESET and released at once, twice, and its
       first words after each start are compared. In test=groups16 group 0 drops its buffer
       words while 15 groups read on.
   * - P3
     - test=overrun
     - Members 3 frames apart and a start at D = 32 leave the newest writer about 318 words
       ahead of the read pointer while the group reads at its members' pace, which leaves 24
       spare words of its 341-word region. When 16 groups start together, a group of 18
       members shares the output with 15 groups of 2 that drain their backlog, and it must
       keep within those 24 words, with every input inside the specification. The checker
       compares every word of every group through line frame 6.5 and fails on OVR, LOA or a
       second start. Group 0 came within 21 words of the line and never stopped.

Reference model
~~~~~~~~~~~~~~~

The reference model's case (tests/cases/model_expect.hex) holds the first 400 words of four
groups of 12 members, 0 to 3 frames apart. Its groups align only at line frame 7, which is more
than 0.9 ms of chip time, so it is not driven as a run. test=spi instead reads the file with
``$readmemh`` at time zero and compares each of its 1,600 words with the bench's own output rule
for the file's member order and start MFI (18). They agree, so the byte interleave the checker
applies to every run is the model's. The start frame follows the same rule in both: F is the
oldest current MFI over members locked at the J1 of F and at most 3 frames apart, and a group
aligned after the start point takes F + 1. The check fails on one altered word and on a missing
file.

Coverage
~~~~~~~~

Coverage and mutants were measured over the eleven runs of commit 0817c21, with no exclusions
(``signoff run --only lock,design,bench,coverage,mutants`` in a clean clone through .ci/run,
coverage 90 s and mutants 384 s on a machine with a load of about 12, in which the bench item
reported rtl_simulation_s 47.8 s). The ten runs of commit f1ea203 gave the same mutant results
and 1,431 of 1,433 lines.

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
     - Bar
   * - Lines
     - 1,452 of 1,454 (99.86%)
     - 90%
   * - Branches
     - 636 of 644 (98.76%)
     - 90%
   * - Mutants over all modules
     - 29 of 30 (96.7%), one more set aside
     - 85%
   * - Mutants in control logic
     - 19 of 20 (95%), 18 of 20 on commit 38bd810
     - 70%

The places not reached are these:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Place
     - Reason
   * - group_sequencer, held_room for more than 150 words of the latest frame (three arms)
     - The words written of a member's latest frame never exceed 95, because the tracker starts a
       new frame after 9,396 SPE words without a J1 group, so held_room is always 3 or 2.
   * - line_fifo, the write into a full FIFO (``else if (wr_en & full)`` and the line after it)
     - The FIFO is sized so that the specified clocks never fill it, and the RTL asserts that it
       never overflows. The bench runs CLK at 11.428 ns only, so no run can reach it, and a CLK
       slow enough to fill the FIFO would stop on the assertion.
       FIFO_STATUS reads zero in every alarm check.
   * - output_stage, the test arm of the SD select
     - TEST is static low in functional operation. Scan shift is simulated through every chain
       by the scan script.
   * - reset_ctrl, the test arms of the LCLK and SPI reset selects
     - As above.
   * - reset_sync, the test arm of the reset select
     - As above.

The SPE gaps catch the line FIFO's Gray pointer bit stuck at 0. The mutant report names one
catching run for each mutant. On commit 62b917b it names test=spi for the sequencer's refusal
flag (job_refused) and list end (list_last), which it gave to test=retry before that run was
folded into test=overrun. The table lists the mutants that survived run r26, the run on
commit 38bd810 or the run on commit c38c9ef. Three stay listed, because no input sequence can
tell them from the design:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - group_sequencer, g_group[7].fresh inverted
     - Caught by test=mixed. The inverted flag is written back every cycle, so it toggles
       while group 7 is ready, and a group that aligns after its start point takes F or F + 1
       by the parity of the cycle. The restart scenario releases group 7 late twice, the
       second time one line frame and one CLK cycle after the first, so one of the two starts
       it on F.
   * - group_sequencer, load_enable of member 43 not updated at the scanner's visit
     - Caught by test=mixed. In the load preview case the mutant keeps the enable that the
       host wrote, so LCAS group 0's commit is refused although member 43's packet sends IDLE.
   * - group_sequencer, job_frame[1] stuck at 1 where a list build ends, in
       g_group[9].cursor_mfi1
     - Caught by test=mixed (next boundary). The refill cursor counts MFI1 from the frame of
       the group's last commit, and the group's boundary is where the cursor ends a frame with
       MFI1 = 7. Only a running group's commit leaves that start value in use, because a
       stopped group reloads it from its frame before it starts, and that commit always comes
       at MFI1 = 8. The mutant starts the cursor at 10, so the next boundary comes at the end
       of MFI1 = 5, two frames early. That changes nothing unless a commit is due there, in
       which case refills stop and the group waits for an MFI1 = 8 it never reaches. Group 9's
       only running commit used to be refused. Now it commits at MFI 118 with a second request
       pending. The mutant stops at MFI 126 word 0, and the run fails on 4,000 silent cycles
       at 2,800 us and on the scenario's own check in line frame 23.
   * - group_sequencer, the short-frame mark (ev_after_short) in g_member[1].held
     - Not built. The mark replaced the sequencer's own frame length test at commit 8d3715c. That
       test's mutant (whole_now stuck at 1 in g_member[1].held) was caught by test=cut on commit
       f1ea203, because member 1 leads group 1 alone, 2 frames ahead, and then begins the group
       again on BF4, an open frame, in the line frame after the cut.
   * - host_regs, commit_set never reset
     - Survives. The register is a one-cycle request that is loaded on every CLK edge from the
       decoded write strobe, and the strobe and the captured address are reset. In functional
       mode the core leaves reset at least seven CLK edges after RSTN rises (two synchronizer
       flops, the release sequence, two more flops), and each edge in reset loads zero, so the
       register is zero when the sequencer leaves reset. With TEST high RSTN acts on the flops
       directly, and a pulse between two CLK edges can keep a request. It can only commit the
       reset tables, which changes no entry and no state, and the request is gone within 64
       cycles, while the first SPI read after the pulse samples COMMIT no earlier than the 16th
       SCK edge, over 130 cycles later.
   * - group_sequencer, walk_record_valid never reset
     - Survives. The scanner loads the register from the visited member's frame record on
       every CLK edge. In reset the scanner is held at member 0 and the records are reset, so
       the first edge loads zero, and the functional reset lasts at least seven edges. After a
       pulse with TEST high the register holds the last visit's value for one cycle, when no
       group waits or runs and no commit walks, which are the only readers.
   * - group_sequencer, walk_held[1] stuck at 1 in holds_frame
     - Survives. holds_frame asks whether a member still holds the frame that its group waits
       for or that a running group's commit joins it to. The alignment round makes the same
       comparison without the mutant, so a group enters WAIT only when every member holds F,
       and from then on the frames back and the frames held both grow by one at each frame
       start, until the member is more than 3 frames ahead and fails on distance. A member
       that joins at a boundary is 0 to 3 frames ahead of a frame with MFI1 = 8 and locked at
       MFI1 = 1, so it has held 3 frames for at least 7 frames, and a member that lost lock
       regains it only at MFI1 = 1 as well. The late lock of test=mixed (P1) reaches 1 frame
       held with 2 frames back, but in an aligning group, where the unmutated count decides.

Readings
--------

Where the specification is silent the bench takes the reading below. Each should be settled in
the specification.

* The line reset's 16 LCLK cycles are counted as rising LCLK edges after RSTN rises or the
  write takes effect, and the word sampled on the 17th edge is the first one taken.
* The start point of a frame lies between the moment the line has sent D member words of it and
  the moment it has sent D + 2 (see Checker).
* MEMBER_RX shows the CTRL of a member's H4 whether or not the member is locked, and a frame that
  the chip drops leaves it unchanged. After LINE_RESET the bench does not rely on MEMBER_RX
  keeping or losing its value.
* A frame is usable for alignment only if every member was locked at its own J1 of that frame,
  including the members ahead of the oldest.
* A refused commit of a group that was running at the refusal is taken as soon as the group is
  stopped, if another group has committed since.
* The groups that start or commit at the same time as a start point are those listed under
  Checker. A refused commit counts as a commit there, since it takes its turn in the same queue.
* GROUP_STATUS of a group held by GROUP_RESET is not checked, and neither is LOA of such a group.
* A commit of a group without members reports no LOA.
* A refused commit of an LCAS group leaves the shadow table as the host wrote it. The refusal is
  judged on the entries as the LCAS load would leave them, but the load is written only when the
  commit goes ahead.
* SQC is raised when a member's received SQ differs from the one received before it. The first
  reception after a reset is not counted.
* LOA is not raised while a group waits for its members to lock after reset.
* Register bits outside the named fields read as zero.
* GROUP_RESET that meets a running group's boundary commit under way lets the commit finish, and
  the group stays stopped. A boundary commit that still waits behind the commits of lower
  groups is pending, and stays pending under GROUP_RESET.
* A region counts as overrun once the line has sent 337 words of a member beyond the group's
  output position, which leaves 4 words for the prefetched word, the read on its way and the
  write path. From then on the group's words are not compared, because a read on its way can
  return a new word (P3).

Own checks
----------

Sign-off judges timing, layout, power and the bench. A few targets of the specification lie
outside what it measures, and the scripts below cover them. Each one fails on a miss and also on
anything it cannot read (a missing file, an empty report, an unparsed line, a crash or a
time-out). Each has a negative target that builds a bad copy of its input, never the real
database, and expects the failure with its message. ``make own-checks`` runs them all on the
final database and netlist, and ``make own-checks-negative`` runs the negatives. The
electromigration check reads the currents that a sign-off run leaves, so it follows that run. The
targets are in mk/scripts.mk and leave their logs in ``build/flow/own`` and
``build/flow/negative``. The pad list is the exception: it writes a committed file, so
``make pad-list RUN=rNN`` (mk/views.mk) runs it on its own, outside ``make own-checks``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - Target
     - Checks
     - Limit
     - Input
   * - ``check-scan-final``, ``check-scan``
     - chains traced from the database, one clock domain each
     - 32 chains
     - final database, stitched database
   * - ``scan-flush``
     - a pattern through every chain at the shift rate
     - exact chain length
     - final netlist
   * - ``insertion-delay``
     - CLK insertion delay and the SRAM clock advance, slow and fast
     - 3.5 ns, 0.8 ns (slow), 0.35 ns (fast)
     - final database
   * - ``check-em``
     - DC current density of every supply shape and via
     - the technology LEF's DCCURRENTDENSITY
     - sign-off's IR-drop currents
   * - ``check-sources``
     - each point of ``power.sources`` lies on a wire or pad pin of its net on the layer it names,
       and every supply net has points; sign-off accepted a point off every wire
     - every point
     - final database, signoff/keatite_vcat.toml
   * - ``utilization``
     - standard-cell area over the free core area
     - 70%
     - final database
   * - ``reset-sim``, ``reset-sim-netlist``
     - no control output unknown after reset (Icarus)
     - none unknown
     - RTL, final netlist
   * - ``io-budget``
     - each pad group's worst path split into pad, wire and register parts, slow and fast
       (doc/io_budget.rst); fails when the parts do not add up to the timer's slack
     - 1 ps
     - final database and SPEF
   * - ``pad-list``
     - every pad on its row and facing its edge, the west and east signals in the predecessor's
       lead order, the supply pads counted; writes the bond-out table (doc/integration.rst)
     - 4 VDD, 4 VSS, 3 IOVDD and 3 IOVSS pads
     - final database

Scan rules
~~~~~~~~~~

scripts/check_scan.tcl traces every chain from the connectivity of the database, not from the
chain list that the flow writes. TEST and SCAN_EN are set to 1 and carried through buffers and
inverters. From each scan flop's SCD pin the trace walks back through buffers, inverters and
muxes whose select is then fixed, until it reaches another scan flop's Q or the core pin of an LD
pad. From each SD pad it walks back the same way to the last flop of its chain. Each flop's clock
pin is traced through buffers, inverters and clock gates to the CLK, LCLK or SCK pad, and the
count of inverters marks a falling-edge flop.

The check fails on any of these:

* a plain flop, or a scan flop whose SCE is not held at 1 in shift mode
* a clock that reaches no clock pad, or a scan path through any other cell
* a flop or pad that feeds two scan inputs, a loop, or a scan flop on no chain
* more than 32 chains, or chain n not running from LD[n] to the SD[n] mux
* two clock domains on one chain
* a chain that ends on the first stage of a synchronizer (``stage1`` of ``sync_bit`` or
  ``reset_sync``)

It prints each chain's domain, flops, falling-edge flops and shift cycles, and writes the chain
list that the scan flush reads. A falling-edge flop behind a rising-edge one takes its bit in the
same cycle, so such a chain shifts in fewer cycles than it has flops.

The stitched database of the current flow has 21,918 scan flops on 32 chains, traced in 5 s:

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops
     - Shift cycles
   * - 0 to 27
     - CLK
     - 740 or 741
     - 740 or 741
   * - 28, 29
     - LCLK
     - 561, 562
     - 561, 562
   * - 30
     - SCK
     - 51
     - 51
   * - 31
     - SCK, falling edge
     - 16
     - 15

The lengths agree with the flow's own chain list. ``make check-scan-negative`` builds two bad
copies with scripts/break_scan.tcl. In one, a sequencer flop takes its own Q as scan input, and
the check fails with 284 scan flops on no chain. In the other, a link in an LCLK chain and a link
in a CLK chain are crossed, and it fails with two chains that mix CLK and LCLK and end on the
wrong SD pads.

Scan flush
~~~~~~~~~~

scripts/scan_flush simulates the netlist in Icarus in shift mode (TEST and SCAN_EN high) with CLK,
LCLK and SCK at 20 MHz in phase. RSTN is pulsed, which clears the flops that have a reset, and
zeros are shifted through the longest chain for the others. Each chain n then receives 0011
repeated for 64 cycles, a single one at cycle 80 + 3n and zeros after it, all chains at once. LD
changes 5 ns after the rising edge and SD is sampled 2 ns before the next one. A bit sent in cycle
k must be seen on SD[n] at the end of cycle k + L, L being the chain's shift cycles from the scan
check, and zero before that. The walking one must be seen exactly once on every chain, so a
chain that is one flop short or long fails as well as a broken one.

The kit's cell models switch Q in zero time, and a flop at the end of a long clock branch then
samples its neighbour's new value. The script therefore simulates a run-time copy of the cell
models in which every flop and latch output has 1 ns of delay, against clock trees of zero delay.
Without it, a netlist with a default clock tree gave 1,661 wrong samples, and the walking one
was lost on 9 of the 32 chains.

The netlist written from the stitched database passes, 29,600 samples over 925 cycles, in 97 s
for compiling and running its 122,000 cells. A copy with the register tree and SRAM branch of the
flow's clock tree script passes as well, in 131 s.

``make scan-flush-negative`` ties the first SCD pin in a copy of the netlist to 0. The chain is
cut there, and the flush fails with ``walking one seen 0 times`` on that chain.

Insertion delay
~~~~~~~~~~~~~~~

scripts/insertion_delay.tcl reads the database with propagated clocks and the functional
constraints, at the slow corner and, in a second run, at the fast corner with the fast Liberty of
the cells, pads and SRAMs. Parasitics are estimated from placement unless a SPEF is given
(``SPEF_SLOW``, ``SPEF_FAST``). Clock arrivals are taken late with the constraints' derates, from
the clock's rising edge at its port to the first edge at the pin, so they include the CLK pad.

* CLK insertion delay to every register and macro clock pin: maximum, minimum and mean, with the
  specification's limit of 3.5 ns on the maximum.
* The spread of arrival at the port registers of CLK, LCLK and SCK, the registers whose D or Q
  reaches a data port through combinational logic only. It is reported for reference, since
  sign-off judges the skew at port registers.
* For each of the ten SRAMs, its clock advance: the earliest arrival among the registers that
  drive its inputs or capture its outputs, less the arrival at its own clock pin. The plan asks
  for at least 0.8 ns at slow and 0.35 ns at fast, because of the macros' input hold times.

The limits come from ``INSERTION_LIMIT``, ``BANK_ADVANCE_SLOW`` and ``BANK_ADVANCE_FAST``.
``make insertion-delay-negative`` sets 0.5 ns and 5.0 ns, and the check fails on both.

The check has not yet run on a clock tree database of the flow. It was run on two copies: the
placed database with a tree from ``clock_tree_synthesis`` at its default settings, and the
stitched database with the register tree and SRAM branch of the flow's clock tree script, before
its timing repair. Both were timed with parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - Tree
     - Corner
     - CLK insertion max, min, mean
     - SRAM clock advance
   * - default
     - slow
     - 5.27, 3.58, 4.36 ns
     - 0.56 to 0.82 ns, 9 of 10 below 0.8 ns
   * - default
     - fast
     - 3.05, 1.99, 2.36 ns
     - 0.17 to 0.37 ns, 9 of 10 below 0.35 ns
   * - flow, before repair
     - slow
     - 5.70, 2.58, 4.84 ns
     - 2.15 to 2.26 ns
   * - flow, before repair
     - fast
     - 3.48, 1.78, 2.77 ns
     - 0.91 to 0.96 ns

The flow's SRAM branch gives the advance, but its register tree misses the insertion limit by
2.2 ns at slow. The latest sink is a deskew writer queue flop.

Each run takes about 35 s.

Electromigration
~~~~~~~~~~~~~~~~

Sign-off's IR-drop check leaves the current of every connection of its grid model in
``ir/NET.current.csv``, in amperes. scripts/check_em.py maps each connection back onto the
supply shapes of the final database and compares it with the technology LEF's
DCCURRENTDENSITY AVERAGE (mA per um of width, or per cut).

* A connection on one layer is given to the widest supply shape that holds both ends, and its
  density is its current over that shape's width.
* Connections between two layers are given to the nearest via array on the cut layer between
  them. Their currents are added, because they run in parallel, and shared among the array's
  cuts.
* A connection inside a cell's supply pin is counted but not judged.

Every shape over its limit is listed with its ratio, and the worst ratio of each layer is
printed. A connection that no shape holds fails the check. It runs under ``openroad -python`` and
takes about 50 s a net. ``make check-em-negative`` runs it on a hand-made grid in
tests/cases/em_over, whose TopMetal1 stripe carries 200 mA over 10 um (20 mA/um against 15), and
it fails on that stripe alone.

Sign-off's IR-drop check needs a routed database, so the check has not yet read sign-off's
currents. It was run on currents from OpenROAD's own grid analysis of a copy of the placed
database, at the tool's default activity, with the cells of the spine between the bank columns
removed because the analysis found their rails unconnected. Every one of the 958,545 VDD
connections mapped onto a shape, and the worst ratio was 0.42, on a Metal1 follow-pin near the
east end of the core.

Utilization
~~~~~~~~~~~

scripts/utilization.tcl divides the standard-cell area (fill and decap left out) by the core area
less the macros, their row cut halo and the hard blockages at the channel mouths. It fails above
``UTILIZATION_LIMIT`` (70%). It also prints cells and macros over the whole core, the measure of
the floorplan's 52% start.

.. list-table::
   :header-rows: 1

   * - Database
     - Standard cells
     - Over the free area
     - Cells and macros over the core
   * - ``global.odb``
     - 2,249,807 um2
     - 29.3%
     - 53.2%
   * - ``placed.odb``
     - 2,264,654 um2
     - 29.5%
     - 53.4%
   * - ``stitched.odb``
     - 2,250,388 um2
     - 29.3%
     - 53.2%

The free area is 7,678,667 um2 of an 11,801,242 um2 core. ``make utilization-negative`` sets a
limit of 5%, and the check fails.

Reset simulation
~~~~~~~~~~~~~~~~

scripts/reset_sim runs the RTL, or the files given to it such as a netlist, in Icarus with the
kit's models. RSTN is held low for 40 CLK cycles with every clock running and is then released
for 400. SVAL, SGRP, INTN, SMISO and SCLKO must be known on every falling CLK edge from the 16th
cycle on, and SD as well while SVAL is low. The RTL passes all 424 samples in about 3 s, and the netlist
written from the stitched database passes in 40 s. ``make reset-sim-negative`` removes the reset
value of the SVAL register from a copy of the output stage, and the simulation fails with SVAL
unknown in 30 samples.
