keatite-vcat plan
=================

keatite-vcat is the sink end of high-order virtual concatenation on an OC-48/STM-16 line card.
It takes the 48 STS-1 timeslots of a 32-bit telecom bus at 77.76 MHz, follows each member's
multiframe indicator and sequence number in its H4 byte, removes up to 256 us of differential
delay in eight 2048x64 SRAM banks, and sends up to 16 reassembled groups of 1 to 48 members on a
32-bit system bus at 87.5 MHz. The chip is flat (top level ``keatite_vcat``) on IHP SG13G2 and
sits in a 100-pin LQFP with 96 pads. The pins and registers are specified in doc/interface.rst.
This note is the implementation behind them.

Line words enter on LCLK and cross to CLK through a 32-word FIFO. The member tracker follows the
SPE position, decodes H4 and passes the payload words to the corner turn, which turns them into
64-bit words that each hold eight bytes of one member. The deskew writer queues these words by
bank and writes every member's words into its own circular region. The group sequencer aligns
each group to its most-delayed member, reads the members' words into the reassembly buffer row by
row in sequence order and schedules output words. The crossbar then picks each output byte from
the buffer. Everything after the FIFO runs on CLK.

The payload of 48 members is 48 x 756 bytes every 125 us, which is 72.576 M words/s or 0.8294
output words per CLK cycle.

RTL freeze
----------

The RTL is frozen at commit ee692ab, the last RTL change (six delay cells on the system bus clock
branch, from the I/O budget sheet). The freeze was declared with the first full pass (run r24),
whose worst paths, slew and routing misses, as far as they were read, come from nets routed long
ways round the corner-turn macros, which the floorplan has to mend. From then on an RTL change
needs a reason from a report, a review or a failing test, written in its commit message. The die
is fixed at the freeze at 4,130 x 4,162 um, and the floorplan takes it and the core as figures.
The derivation below is how they were found.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (func)
     - Period (shift)
     - Clocks
   * - CLK
     - CLK pad, south
     - 11.428 ns
     - 50 ns
     - every unit after the line FIFO, the ten SRAMs, the host registers
   * - LCLK
     - LCLK pad, west
     - 12.860 ns
     - 50 ns
     - line input registers and the FIFO write side
   * - SCK
     - SCK pad, north
     - 100 ns or more, runs only during a frame
     - 50 ns
     - SPI bit counter and shift registers
   * - SCLKO
     - generated on the SCLKO output from CLK
     - CLK
     - CLK
     - reference of the system bus budgets

.. list-table::
   :header-rows: 1

   * - Mode
     - TEST
     - SCAN_EN
     - Use
   * - func
     - 0
     - 0
     - operation
   * - shift
     - 1
     - 1
     - scan shift at 20 MHz

CLK, LCLK and SCK are asynchronous to each other. Every path between them goes through one of the
crossings below, and each is bounded in the constraints by one period of the faster clock, with
its hold check removed. Scan capture (TEST high, SCAN_EN low) runs at the shift rate, so the
functional timing covers it.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - LCLK
     - CLK
     - FIFO write pointer, overflow toggle
     - Gray code or toggle through ``sync_bit``
   * - CLK
     - LCLK
     - FIFO read pointer
     - Gray code through ``sync_bit``
   * - LCLK
     - CLK
     - FIFO entries
     - read only after the write pointer has crossed
   * - SCK
     - CLK
     - ``wr_toggle``, ``rd_toggle`` with address and write data
     - toggle through ``sync_bit``, the data held stable from the toggle to the next header
   * - CLK
     - SCK
     - read data
     - stable at least 700 ns before the SCK edge that loads it
   * - SCSN
     - CLK
     - reset release sequence
     - ``sync_bit``
   * - RSTN, LINE_RESET
     - CLK, LCLK
     - resets
     - ``reset_sync``, asserted at once and released after two edges, then the release sequence
       (CLK) or the 16-edge hold (LCLK)

Resets
------

RSTN is the only reset pin. ``reset_ctrl`` derives four reset nets from it and from LINE_RESET.

.. list-table::
   :header-rows: 1

   * - Reset net
     - Asserted by
     - Holds
   * - ``core_rst_n`` (CLK)
     - RSTN
     - sequencer, tables, banks' pin registers, reassembly buffer, crossbar, output, host registers
   * - ``line_rst_n`` (CLK)
     - RSTN or LINE_RESET
     - FIFO read side, member tracker, corner turn, deskew writer, the sequencer's write mirror
   * - ``lclk_rst_n`` (LCLK)
     - RSTN or LINE_RESET
     - input registers and FIFO write side
   * - ``spi_rst_n`` (SCK)
     - RSTN, released only while SCSN is high
     - SPI slave, including its toggles

GROUP_RESET[g] is not a reset net. It holds group g's read side stopped in the sequencer.

A reset of one domain alone has the following effect on the others. No port accepts a transfer
while the logic behind it is held.

.. list-table::
   :header-rows: 1

   * - Reset
     - Line side
     - Read side and banks
     - Host registers and SPI
   * - RSTN low
     - Held. The line bus is ignored.
     - Held. SVAL, SGRP and SD go low at once. Bank contents are kept but never read again before
       a group starts anew.
     - Held, with INTN high. SPI frames are ignored and SMISO is low.
   * - LINE_RESET = 1
     - Held. FIFO contents, queued bank writes, lock, MFI and packets are dropped. LOCK and
       MEMBER_MFI read 0.
     - The write mirror is cleared. Every waiting or running group stops with LOA only (no OVR).
       Tables, pending commits and group settings are kept.
     - Run on. No LOM, CRC, SQC or FIFO_OVERFLOW is set by the reset. SPI frames are taken.
   * - GROUP_RESET[g] = 1
     - Runs on.
     - Group g stops after the words already in the crossbar pipeline (at most 3). Its buffer
       words and read pointers are dropped. Other groups run on.
     - A commit request of g stays pending and is not taken while the bit is set. No LOA is
       reported for the reset itself.
   * - ``spi_rst_n`` held
     - Runs on.
     - Runs on.
     - Host registers run on. SPI frames are ignored and SMISO is low.

While GROUP_RESET[g] is set the group reads as ALIGN if it has active members and IDLE if not.
After release it takes a pending commit first, then aligns as usual.

Release sequence
~~~~~~~~~~~~~~~~

RSTN is synchronized into CLK first. The SCK domain is then released for one CLK cycle and reset
again before the core leaves reset. SCK is idle while RSTN is low, so this pulse gives the SPI
flops a reset edge, and a flop model whose reset acts only on edges would otherwise keep a random
start state. At most one SCK edge can fall inside the pulse, and nothing that CLK sees changes.
The CLK resets are released at the end of the pulse. The SPI logic waits until SCSN,
synchronized into CLK, is high, so a host that holds SCSN low holds only the SPI logic in
reset.

The line input is released by its own path, from RSTN and LINE_RESET directly. Its reset
synchronizer is followed by a counter, so that it leaves reset at the 16th LCLK edge after RSTN
rises or LINE_RESET clears, whatever the phase of CLK and LCLK.

.. list-table::
   :header-rows: 1

   * - Event
     - Release
   * - RSTN rises, SCSN high
     - SPI pulse on the 3rd CLK edge. SPI logic released on about the 5th CLK edge, core and
       line (CLK) resets on about the 6th. Line input on the 16th LCLK edge, so the word at the
       17th edge is the first one taken. A frame whose SCSN falls at least 100 ns after RSTN
       rises, with SCSN high over that time, is taken.
   * - LINE_RESET written 0
     - ``line_rst_n`` two CLK edges after the write takes effect, the line input on the 16th LCLK
       edge after it.
   * - GROUP_RESET[g] written 0
     - A pending commit is taken within about 53 cycles when the commit engine is idle, and the
       group then aligns from the frame records that the writer kept updating.
   * - SCSN rises
     - The frame ends. The next frame may start 100 ns later.

A J1 group that is under way when the line input leaves reset is not a frame start. The J1 edge
detector therefore resets to "LJ1 was high", and the first J1 group is taken only after an SPE
word without LJ1. Lock returns within 17 frames.

Every clock gate in front of a register bank with a reset is held open while that reset is low
(enable or not reset). The flops reset asynchronously in silicon. The open gate is needed only
because a simulation that starts from random states with the reset already low would otherwise
leave a gated bank unreset.

Units
-----

Every unit is one module, except the member tracker, whose four H4 lanes are ``h4_decoder``
instances. SRAMs, clock gates, synchronizers and the output delay sit behind wrappers
(``sram_2048x64``, ``sram_256x32``, ``clock_gate``, ``sync_bit``, ``reset_sync``,
``output_delay``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Storage
     - Region
   * - ``line_rx``, ``line_fifo``
     - LCLK, CLK
     - 32 x 34-bit FIFO in flops
     - west strip, south end
   * - ``member_tracker``, ``h4_decoder`` x4
     - CLK
     - about 65 bits a member in gated flops
     - west strip
   * - ``corner_turn``
     - CLK
     - two 256x32 macros, 8 x 4 byte transpose register, four-word hold register
     - west strip, middle
   * - ``deskew_writer``
     - CLK
     - one block pointer, eight 4-word queues
     - west strip and channel mouths
   * - ``deskew_bank`` x8
     - CLK
     - one 2048x64 macro each, pin and capture registers
     - bank columns and channels
   * - ``group_sequencer``
     - CLK
     - active and shadow tables, write mirror, read pointers, sequence lists, 16 group records
     - east strip
   * - ``reassembly_buffer``
     - CLK
     - 48 x 64 x (1 + PREFETCH_WORDS) gated flops, byte pointers
     - east strip
   * - ``deinterleave_xbar``
     - CLK
     - byte registers
     - east strip
   * - ``output_stage``
     - CLK
     - SD, SGRP and SVAL registers, output delay
     - east strip beside the SD pads
   * - ``spi_slave``
     - SCK
     - frame registers
     - north, under the SPI pads
   * - ``host_regs``
     - CLK
     - register map, sticky alarms
     - north
   * - ``reset_ctrl``
     - CLK, LCLK
     - synchronizers, release sequence, LCLK hold counter
     - south, beside RSTN

Line receiver and FIFO
~~~~~~~~~~~~~~~~~~~~~~

LD, LSPE and LJ1 are registered on LCLK. Only words with LSPE high are written to the FIFO, each
with its J1 flag and a start flag that marks the first word of a J1 group. LJ1 is compared with
the previous SPE word, not the previous cycle, so a gap in LSPE inside the J1 group does not start
a second group. Words before the first J1 group after a reset are dropped. The FIFO has 32
entries of 34 bits with Gray pointers. A word that meets a full FIFO is dropped, and every dropped
word gives one FIFO_OVERFLOW event in CLK through a toggle. The read side presents a registered
head word to the tracker.

Member tracker
~~~~~~~~~~~~~~

The tracker pops one FIFO word a cycle. Overhead and stuff words are consumed at once and payload
words wait for the corner turn. It keeps the SPE position of doc/interface.rst. If no J1 group
arrives, the position wraps after 9,396 words and the next word starts a frame as a J1 group
would.

A frame start that finds the position anywhere but 0 ends a short frame. The tracker then marks
the first payload word of the frame that begins there. A frame too short to carry payload is
short itself, so the mark is set again at its end and reaches the frame after it.

There is no H4 buffer. Four ``h4_decoder`` lanes decode each H4 word in the cycle after it is
popped, lane k taking member 4q + k of quad q. At each frame start the same lanes sweep the 12
quads in 12 cycles and advance the MFI of every locked member. A frame start that comes while a
sweep runs, which needs a frame shorter than 12 words, is held, and its sweep begins when the
running one ends. One start can be held. A start is lost only when two J1 groups begin less than 12
words apart, which whole J1 groups cannot do, because LJ1 then stays high and the receiver sees one
group. MEMBER_MFI and the MFI that the writer sees lag the J1 by up to 13 cycles, or 24 for a held
start, which is long before the frame's first member word leaves the corner turn. An H4 word never
meets a sweep, since it comes 5,220 words after the frame start.

Per member the tracker keeps lock, the MFI of the frame arriving, the last MFI1 and nibble, the
CRC of the packet being received, the raw CTRL and SQ, and the last good packet {valid, tag, CTRL,
SQ}. The decoding rules that doc/interface.rst leaves to us are these:

* Lock is judged on the received MFI1 nibble. MFI2 is taken at lock and not checked again while
  locked, since the MFI simply advances.
* SQ and the CRC need their two nibbles in consecutive frames (MFI1 = 14 then 15, and 6 then 7).
  An MFI1 = 7 that does not follow a 6 counts as a bad CRC if the member is locked.
* CTRL and SQ are captured whether or not the member is locked, as MEMBER_RX shows them. SQC is
  raised when a captured SQ differs from the capture before it. The first capture after the line
  reset raises nothing.
* The valid bit of the last good packet survives a loss of lock, so a stopped LCAS group can
  still take it.

LOM, CRC and SQC are one-cycle events to the host registers and are never raised while the line
side is held. The sequencer reads the packet store and the host reads the member status through
one-member ports that answer in the same cycle.

Corner turn
~~~~~~~~~~~

A block is 8 payload columns of 12 words, so it carries 8 bytes of every member. One macro takes
the 96 words of a block in arrival order while the other is read in transposed order. Word q of
payload column r of the block is at address r x 12 + q, and the read side takes each quad q in
rounds r = 0 to 7. Eight reads fill the 8 x 4 byte transpose register with the four member words
of members 4q to 4q + 3, byte 0 in bits [63:56], and round 7 moves them to a hold register from
which they leave one a cycle. Round 7 of the next quad waits until the hold register is empty.

The last block of a frame has 4 columns (48 words). It is still read in 8 rounds, with zero bytes
in rounds 4 to 7 and no macro access, and gives member words with 4 bytes in [63:32] and zero
below. This costs no throughput because block 0 of the next frame needs at least 108 FIFO words
(12 of path overhead and 96 of payload) before its macro is full. The start flag restarts the
frame at block 0 and drops an unfinished block. The tracker's mark on the start word is kept
with the frame and leaves with its block 0, so a frame that ended before its first block was
full is still reported, although it wrote no member word.

Member words leave in the order block, quad 0 to 11, member 4q to 4q + 3, with flags for word 0
and word 94 of the frame and the short-frame mark. The read side makes one macro read a cycle,
one member word every two cycles on average, and waits while the writer's queue for the next
word is full. The write side takes a word every cycle and stalls only when its macro is full and
the read side has not yet issued its last read. The macros swap in the cycle in which that last
read is issued, not when the last member word has left. DOUT is registered before any logic
because the macro's clock-to-DOUT is 5.1 ns at the slow corner.

Deskew writer
~~~~~~~~~~~~~

The corner turn sends every block as one word of each member, 0 to 47 in order, so all 48 members
always have the same word pointer. The writer keeps one block pointer (0 to 340, modulo 341) that
steps after member 47, instead of 48 pointers, which saves about 2,000 cells. Each member word
goes into the queue of bank m mod 8 at address (m div 8) x 341 + pointer.

Each bank has its own queue of four words, so reads that hold one bank never stop words bound for
the others. The corner turn stalls only when the target bank's queue is full. At most one write a
cycle is sent, chosen round robin among the banks whose head word is not blocked by a read in that
cycle. The commit event (member, region pointer, first-word flag, short-frame mark, lock and MFI)
is formed in the same cycle and registered in the writer, so that it leaves for the sequencer on
the edge on which the bank registers the write (see Write path and the commit event). Lock and
MFI are read from the tracker when the frame's first word leaves its queue, which is within a few
cycles of its arrival and never across an H4 or frame start of that member.

Deskew banks
~~~~~~~~~~~~

Each bank wrapper has address, enable and data-in registers at the macro pins and a capture
register on DOUT. A read that addresses the bank takes it. ``wr_accept`` is low in that cycle and
the queued write waits. The capture register is loaded every cycle and has no reset, so the
9.0 ns clock-to-DOUT path has no multiplexer. It drives the return bus to the merge register in
the east strip. The macro's clock arrives early (see Clock tree). BIST inputs are tied off,
A_DLY is tied high and all byte masks are on.

Group sequencer
~~~~~~~~~~~~~~~

The sequencer holds:

* the active and shadow tables, 48 entries of {enable, group[3:0], sequence[5:0]}
* a mirror of the writer, per member the write pointer with a lap bit, the record of its latest
  frame (start word, MFI, valid) and the number of older frames still held
* per member a read pointer with a lap bit, and the members one to four places on in its group's
  sequence order
* 16 group records (state, N, read frame, output position, refill cursor, rows landed and commit
  flags)

The mirror is updated from the commit event on the edge on which the macro writes the word (see
Write path and the commit event), and it is cleared by the line reset as well as by RSTN. Older
frame starts are found by subtracting 95 words per frame modulo 341. A region holds at most three
older frames, so each member counts the consecutive valid whole frames before its latest one (0
to 3). The count restarts at 0 after a frame without lock and at a first word that carries the
short-frame mark. The start words alone would miss a frame that ended inside its first block,
because such a frame writes nothing and the next frame starts 95 words after the last one. Every
member's frames start at the same region word, because the corner turn sends whole blocks of all
48 members and the writer keeps one block pointer, so one register of the newest frame start
finds the first event of each frame. A frame k back is held when k is at most that count and
the words written since its start, 95k plus the words of the latest frame, are at most 340.
Alignment, start and join all require the frame to be held.

Equal read and write pointers mean an empty region on the same lap and a full one on different
laps. A member has data to read when the pointers differ or the laps do. A region is overrun when
it is full, that is when the writer is 341 words ahead of the read pointer.

Scanner and engine
^^^^^^^^^^^^^^^^^^

A scanner visits one member a cycle, so a round takes 48 cycles. It registers the member's table
entries, packet, lock and mirror, both for the engine and for the checks of waiting and running
groups (lock or frame record lost, overrun, frame out of the window, start readiness), and its
member names the group that the output pick searches first.

One engine does all the work that walks the members, one job at a time:

.. list-table::
   :header-rows: 1

   * - Job
     - Taken
     - Steps
   * - commit
     - first, lowest group first
     - pick, refusal check and its decision (2 cycles), walk of 48 cycles, finish, and a list
       build of N + 2 cycles for a running group
   * - start
     - next, lowest group first
     - pick, check, walk, finish, list build
   * - align
     - last, round robin over the groups in ALIGN
     - pick, check, walk, finish

A start or align job gives way when a commit becomes due and is tried again later. The walk
visits the members in scanner order from wherever the scanner is. A list build writes the
members one to four places on of every member in sequence order, wrapping, so that each group's
list is circular for any N. The places three and four on are read from the scratch table one and
two sequences ahead of the visit, so the build still takes N + 2 steps. Every group's output skips
one cycle at the end of each list build and each alignment walk, because those cycles own the
buses that write the group records.

Alignment and start
^^^^^^^^^^^^^^^^^^^

An align job walks a group in ALIGN that has members, no pending commit and valid sequence
numbers. The group is aligned when every member is locked and has a valid frame record, the
latest MFIs differ by at most 3 (modulo 4096) and every member holds the oldest of them. The read
frame F is that oldest MFI. Every scanner round uses the present value of START_DEPTH, in ALIGN
and in WAIT. If every member whose latest frame is F already has more than D words of it, the
target becomes F + 1. The group then enters WAIT, and GROUP_FRAME shows the target. A group that is not
aligned stays in ALIGN and is walked again, with no LOA.

In WAIT the scanner checks every member once a round. The start point is found after a full
round in which every member had D words of the target frame or was already in a newer one. The
start job then checks that each member still holds the target frame, loads every read pointer
with the start of that frame, builds the lists and puts the group in RUN. With the engine idle,
reads begin about 100 to 150 cycles after the start point. Output must begin within 400 CLK
cycles of the start point, and a group whose commit finishes before the start point in F must
start on F (doc/interface.rst). Start and align jobs of many groups therefore have to fit into
that time together.

Stops
^^^^^

The scanner finds a lost lock, a lost frame record or an overrun within one round, and a stop of
any kind lets the words already in the crossbar pipeline (at most 3) leave and drops the group's
buffer words. Because an overrun is seen up to 48 cycles late, up to about 48 cycles of
overwritten data can be output before the group stops.

.. list-table::
   :header-rows: 1

   * - Cause
     - Group goes to
     - LOA
     - OVR
   * - a member unlocked or without a valid frame record (WAIT or RUN)
     - ALIGN
     - yes
     - no
   * - a member's latest frame outside F - 1 to F + 3 (WAIT)
     - ALIGN
     - yes
     - no
   * - overrun (RUN)
     - ALIGN
     - yes
     - yes
   * - a frame of the line shorter than 9,396 SPE words, seen at the first event of the next frame
       that writes a block (WAIT or RUN)
     - ALIGN
     - yes
     - no
   * - line reset (WAIT or RUN)
     - ALIGN
     - yes
     - no
   * - start check or join check fails
     - ALIGN
     - yes
     - no
   * - commit leaves sequence numbers other than 0 to N - 1
     - ALIGN, not walked again until the next commit
     - yes
     - no
   * - commit leaves N = 0
     - IDLE
     - no
     - no
   * - GROUP_RESET
     - ALIGN, or IDLE without members
     - no
     - no
   * - members never align
     - stays in ALIGN
     - no
     - no

Refill
^^^^^^

Each running group has a refill cursor that walks its sequence list. A row is one word of each
member, read in sequence order, and row r goes to buffer slot r mod (1 + PREFETCH_WORDS). The
cursor may issue a read when the group is running and not draining for a commit, the row has a
free slot (fewer rows ahead of the output row than slots, or as many when the output is at the
last byte of its row and has passed the cursor's member), and the cursor's member has data. One
read is sent a cycle, round robin among the groups. A group's readiness is registered, so that only
flops feed the arbiter, and a group reads at most every second cycle, a one-member group every
third. A group of 48 at full output needs exactly one read every second cycle.

The arbiter's grant reaches the groups one-hot, and each group steps its own cursor, so the pick
drives only the cursors' clock gates and the issue registers. The cursor's row, slot and sequence
advance on the edge after the pick. Its member is looked up in the successor list from the issue
stage and written a cycle later, which keeps the 48-way lookup off the pick. The group cannot be picked in that cycle, and its readiness for the next one is
judged on the looked-up member.

Output scheduling
^^^^^^^^^^^^^^^^^

Each cycle one word is scheduled for a running group whose current row has landed in the buffer.
The member in the scanner's check stage names the group that is searched first, which is the
group of its active entry when that entry is enabled. The search then goes on in group order from
that group, wrapping, and the word goes to the first group that can take it. When the member is
not active, the search starts after the group that took the last word. A word is scheduled in
every cycle in which any group can take one, and the start of the search comes only from flops.

The scanner visits every member once in 48 cycles, so a group of N members is searched first in
N cycles of every round. It then receives 4N bytes of its frame in every 48 cycles, which is one
member word of each member in 96 cycles. The line writes one word of each member about every 116
cycles, so every running group is read about 20% faster than its members are written, whatever
the other groups have waiting.

A group's position is the frame byte b, the sequence offset s and the member of the word's first
byte, and a word advances it by 4 bytes in the interleave of doc/interface.rst. The members of
the other three lanes and the next word's first member are read from the lists of the word's
first member, one lookup each. The lists are rebuilt from the active table at every start and
every commit of a running group. A group is often picked in several cycles running, because its
members tend to follow each other in the scanner's order. From the second of those cycles it
takes its position from the word stage rather than its record, which is written one cycle later.

With N = 1, 2 or 3 a member gives up to 4, 2 or 2 bytes to one output word. With N = 3 those are
bytes b and b + 1 with b mod 4 at most 2, so they never cross a 64-bit word, and no N causes a
crossing.

Commit engine
^^^^^^^^^^^^^

A running group reaches its boundary in two steps:

.. list-table::
   :header-rows: 1

   * - Step
     - What happens
   * - sample
     - The refill cursor issues the last read of a frame with MFI1 = 7. If a request is pending,
       is written in that cycle or the group is in LCAS mode, the commit is due and the group
       drains. Its reads stop, and the output runs on to the end of the frame, at most about 3N
       output words.
   * - commit
     - When the output reaches byte 0 of the frame with MFI1 = 8 and every read has landed, the
       engine takes the commit. The walk and the list build take about 53 + N + 2 cycles, and
       ACTIVE changes during the walk while the group's output waits at the boundary.
   * - restart
     - The position and the cursor restart at byte 0 of the boundary frame, and the first row is
       read again, about 2N + 5 cycles before the next word leaves.

A request written after the sample point is taken at the next boundary. A running group with
nothing to commit passes its boundary without a pause. LCAS groups pause like this at every
multiframe boundary.

The refusal check looks at all 48 members at once before the walk. Its result is registered and
acted on in the next cycle. The commit of g is refused when a member entering g is still active in
another group. A member enters g when its shadow entry, as the LCAS load will leave it, is enabled
in g and its active entry is not. A refused commit pulses COMMIT_REFUSED[g], changes nothing and
leaves the request pending. A running group then reads on at once and tries again at its next
boundary.

A refused stopped group must not hold the engine, so that other commits can run, and it is tried
again only after a change that can release the member that blocked it:

* the commit of another group completes
* the host writes a SHADOW entry
* a new good packet changes the enable that the LCAS load would give a member. The scanner takes
  the packet into the check at its next visit to the member, within 48 cycles.

A change in the two cycles of the check itself also counts, since the check may not have seen
it. A packet that leaves every load enable as it was cannot change the outcome, so it causes no
retry.

The walk handles one member a cycle, in this order:

* the LCAS load, which writes enable and sequence number into the shadow entry of a member whose
  shadow group is g, from its good packet whose tag equals the boundary's MFI2 (any tag for a
  stopped group at a requested commit)
* the copy where the shadow group is g, and the disable where only the active group is g
* the count of N and a mask of sequence numbers seen, with duplicates flagged
* the join check of a member entering a running group, which loads its read pointer

The active entry is written as the walk passes it. At the finish N is set. A running group with
members, sequence numbers 0 to N - 1 and no failed join builds its lists and runs on. Otherwise the
group stops, as in the table above.

A stopped group's request is taken as soon as the engine is free, and its commit is done 53
cycles after the request reaches the sequencer. A commit of a stopped group ahead of it adds 52
cycles. The specification allows 64 cycles for the first and 56 for each commit ahead, and a list
build in progress must fit inside those bounds too. A pending commit of a group in GROUP_RESET is
taken after release.

Rules of the commit engine that doc/interface.rst leaves open:

* The join check passes when the entering member is locked, its frame record is valid and it
  holds the boundary frame F'. It also passes when the member's latest frame is F' - 1 with at
  least 94 of its 95 words written and F' has not begun. This is the normal case for a group
  that reads close behind the writer, because the corner turn sends a block's words in member
  order, so word 94 of an entering member later in that order can still be in the corner turn
  or its bank queue when the walk visits it. The read pointer is then the start of F', 95 words
  after the start of F' - 1, which is the write pointer or one word past it.
* A pointer one word past the write pointer would show data, so a group that took such a member
  holds its refill after the commit until the scanner has visited all 48 members once without
  finding a member of the group still short of word 94. One shared count of visits serves every
  held group. If F' - 1 was cut short, the frame-length stop ends the group before it reads F'.
* A shadow entry that is disabled names no group outside LCAS mode. A member whose disabled
  shadow entry names g while it is enabled in another group is left unchanged by g's commit.
  Copying it would take the member out of its own group away from that group's boundary.
* A host write lands in the shadow table at once, during a walk too. A write to a member before
  the walk visits it counts at this commit, and one in or after the cycle of the visit counts from
  the next. A write that makes a member conflict during the walk leaves that member unchanged,
  with no refusal reported. An LCAS load and a host write to one entry in one cycle leave the
  packet's value in the active table and the host's in the shadow.
* The active table changes only in entries that the committing group owns, and that group
  schedules no word during its commit, so the crossbar never reads a group that is half updated.

Reassembly buffer
~~~~~~~~~~~~~~~~~

The buffer holds, per member, 1 + PREFETCH_WORDS words of 64 bits (planned PREFETCH_WORDS = 1), a
slot pointer and a byte pointer. Each word has its own clock gate, since it is written once and
then read for up to 96 cycles, and no reset, since a word is read only after its whole row has
landed. The bank merge, an OR of the eight capture registers selected by the bank of the read, is
registered at t + 4 of the read pipeline, and the word is written from that register at t + 5.
The sequencer registers the bank select eight times, once for each byte lane of the merge, so
each copy drives 8 merge gates of a bank rather than 64. The
merge register is there because the return wire from the far bank column and the fanout to 96 words
do not fit in one cycle together. Each member presents a window of four bytes from its byte pointer
to the crossbar. Every list build clears the pointers of the group's members. With PREFETCH_WORDS =
0 the design still builds and every output is correct, but a group waits for each row to be emptied
before reading the next, and one group of 48 reaches only 0.34 words a cycle (see Throughput).

Crossbar and output stage
~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar takes the four member indices and window offsets of a scheduled word, selects each
byte from the 48 member windows and registers it. Lane i can only need window bytes 0 to i, and
lane 3 never needs byte 2, so the 48:1 selects are 8, 16, 24 and 24 bits wide. The output
registers follow. SD and SGRP are zero when SVAL is low. Each output register drives its pad
through ``output_delay``, a chain of ``sg13g2_dlygate4sd3_1`` cells (parameter DELAY_STAGES of
``output_stage``, 6, about 3.8 ns at slow and 1.5 ns at fast, see I/O budgets), and then the test
multiplexer, which sends scan output n to SD[n] when TEST is high. SCLKO is CLK taken from the
clock branch of the output registers.

SPI slave and host registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPI slave shifts the 40-bit frame of doc/interface.rst on SCK. SCSN high resets its frame
flag, so the first rising edge of a frame restarts the bit counter. In test mode SCSN is masked
from that reset, so that only RSTN resets the SPI flops during scan shift. A header with any of
the upper six address bits set is ignored, so a read of it returns zero and a write is dropped.
After the 16th rising edge a read toggles ``rd_toggle``, and after the 40th a write toggles
``wr_toggle``. Address and write data are held until the next frame's header. SMISO comes from
16 flops on the falling edge of SCK, as mode 0 requires, and is low outside a read's data field.

The host registers bring each toggle into CLK through ``sync_bit`` and act on its edge. A write
lands about 5 CLK edges after the 40th SCK edge, inside the 8 cycles allowed. A read captures its
value 3 cycles after the selects change, which covers the group status (2 cycles) as well as the
member port (same cycle) and the table port (2 cycles, select and entry registered at the tables).
The value is ready 6 CLK edges after the 16th SCK edge and is loaded into the shift register on the
falling edge after the 24th rising edge, about 700 ns later than needed. SCSN must fall at least
about 30 ns before the first rising edge of SCK, which is the recovery time of the frame reset.
INTN is driven from a register.

Register details that doc/interface.rst leaves open:

* START_DEPTH stores and reads back the raw 6 bits. The sequencer applies the limits.
* Unused addresses and the member entries 48 to 63 read 0, and writes to them are ignored.

Pipelines
---------

Read pipeline
~~~~~~~~~~~~~

Edges are counted from the read request. The member, its slot, its group and its bank travel with
the request through a delay line in the sequencer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
     - Where
   * - t - 1
     - refill pick registered (group, member, slot)
     - east strip
   * - t
     - ``rd_valid``, ``rd_bank``, ``rd_addr`` registered and sent to all banks, the cursor's next
       member written back
     - east strip
   * - t+1
     - address and read enable registered at the macro pins
     - channel
   * - t+2
     - macro clocked (its clock about 1 ns early), DOUT valid 9.0 ns later at slow
     - bank
   * - t+3
     - capture register takes DOUT and drives the return bus, bank select registered in the
       sequencer
     - channel, east strip
   * - t+4
     - bank merge registered, fill member and slot registered in the sequencer
     - east strip
   * - t+5
     - word written into the reassembly buffer, the row counted as landed
     - east strip

The read latency is 5 cycles, which is the specification's limit. The RTL asserts that a fill
follows every read request four edges later, so the word is in the buffer at t + 5. No register
can be added on this path. The merge register costs the cycle that the plan first kept in hand,
because the 2.5 mm return wire from the west column, the merge and the fanout to 96 words missed
timing at placement in one cycle.

Crossbar pipeline
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - t
     - scheduler's pick registered (group, frame byte, sequence offset, member of lane 0)
   * - t+1
     - four member indices from the sequence lists, window offsets and consume flags registered
   * - t+2
     - each lane's byte picked within every block of eight members and registered, byte pointers
       advanced
   * - t+3
     - each lane's block picked and registered
   * - t+4
     - output registers loaded, bytes on the east pads after the output delay

The crossbar latency is 4 cycles from the pick, which is the limit. The RTL asserts that SVAL
follows every lane select three edges later. The block stage was added because a single 48:1
select per lane spans about 2 mm of the east strip and missed the cycle at global route.

Corner turn
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Write side
     - Read side
   * - k
     - payload word accepted, address r x 12 + q registered at the macro pins
     - read address registered at the other macro's pins
   * - k+1
     - macro writes the word
     - macro clocked
   * - k+2
     -
     - DOUT registered
   * - k+3
     -
     - byte lanes shifted into the transpose register, after round 7 four member words in the
       hold register

The two macros swap when the write side holds a full block (or the 48-word half block) and the
read side issues its last read.

Write path and the commit event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Write path
     - Sequencer
   * - c-1
     - member word enters its bank's queue
     -
   * - c
     - queue head offered, bank not taken by a read, chosen by round robin. ``wr_valid[b]`` is
       high and the commit event is formed.
     -
   * - c+1 (edge)
     - bank registers address, data and write enable, the writer registers the event
     - event arrives
   * - c+2 (edge)
     - macro writes the word
     - mirror updated, word counts as written
   * - c+3, c+4 (edges)
     -
     - refill readiness registered (c+3), refill pick registered (c+4)
   * - c+5 to c+7 (edges)
     -
     - request registered (c+5), at the pins (c+6), macro reads (c+7)

A word counts as written only from the commit event, so the earliest read of it reaches the macro
five edges after the write. A read can never overtake a queued write of the same word, and the
writer asserts that no read addresses a word still in its bank's queue. Only a region that
overruns can break that, because the writer then queues a word for an address that the reader
has not yet read.

The event path runs from the read broadcast in the east strip to the bank choice in the west strip
and back. It crossed the die twice in one cycle and missed timing at placement, so the event is
registered in the writer, at the west end, in place of the register that the sequencer had at the
east end. It still arrives at c+1. If the writer's half fails timing, the event may be registered
once more and arrive a cycle later, which keeps the ordering. It may never arrive before the
write is sent.

Memories and address maps
-------------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Organisation
     - Address
   * - deskew bank b (x8)
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - member m is in bank m mod 8, slot m div 8 (0 to 5), address slot x 341 + word
   * - corner turn (x2)
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 96 of 256 words used
     - r x 12 + q for payload column r (0 to 7) of the block and quad q (0 to 11)
   * - line FIFO
     - 32 x 34 flops
     - Gray pointers
   * - reassembly buffer
     - 48 x (1 + PREFETCH_WORDS) x 64 flops
     - member and slot (row mod (1 + PREFETCH_WORDS))
   * - tables
     - 2 x 48 x 11 flops
     - member
   * - sequence lists
     - 2 x 48 x 6 flops
     - member

Each member owns a circular region of 341 words, so slot s covers addresses 341s to 341s + 340.
The six regions use 2,046 of the 2,048 words and the top two are never addressed. A member's
frame takes 95 words (94 full and a half word with bytes 752 to 755 in [63:32]), and the next
frame follows at the next word. Byte b of a frame is in word b div 8, byte b mod 8, byte 0 in
[63:56].

A region holds 3 frames of differential delay, the start depth and a spare. The framer's
alignment adds up to 125 us to each member, so 256 us of path delay can show as 3 frames of MFI
difference, and the least-delayed member is then 3 frames ahead of F. At the start point it holds
3 x 95 + D words, at most 317 with D = 32, which leaves 24 words spare.

A member receives a word about every 116 cycles (96 payload words at 0.8294 a cycle), so the
spare covers about 2,800 cycles of read delay. The words that a region can add after the start
point are bounded in three places:

* Before the first read. Reads begin about 100 to 150 cycles after the start point, so at most
  2 more words arrive. The fill peaks there, at 319 words, which leaves 22 words (about 2,550
  cycles) spare. A group that becomes aligned just after the start point and still starts on F
  begins up to 192 cycles later, and its fill reached 320 words in a simulation sweep.
* While the group runs. The output pick reads each member of a group at one word in 96 cycles or
  faster (see Output scheduling), against one in 116 written, so a running group whose rows land
  in time gains at least 19 words a frame until it reads close behind the writer. Its refill
  needs N reads in the 96 cycles of a row, and all groups together need at most one read every
  second cycle, half of what the read port gives.
* At a boundary. The longest planned pause is 16 commits at one boundary. They take 16 x 53
  cycles of walk and at most 48 + 32 cycles of list build, about 930 cycles, and the last group
  then reads its first row again, about 1,000 cycles or 9 words in all. The first boundary after
  a start comes only once the whole of F has been read, which takes at most 95 x 96 = 9,120
  cycles, and by then the group has gained at least 16 words. A region therefore holds at most
  319 - 16 + 9 = 312 words at a boundary.

The start is thus the worst case. The refill bound rests on average demand rather than a
cycle-exact count.

Throughput
----------

The output must deliver a word in at least 5 of every 6 cycles (0.8333) whenever data is waiting.
This is 0.5% above the arrival rate of 0.8294, so a design that meets it keeps up with the line.

Each output word takes 4 bytes, half a member word, so full output needs 0.5 bank reads a cycle
against the one read a cycle that the return bus allows. In a group of 48, byte b of the member
with sequence s is in output word 12b + s div 4, so each member's 64-bit word lasts 96 output
words and all 48 members move to their next word within the same 12 output words. Without a
prefetch word a refill can start only after the word is empty, and even with per-member refill
the 48 refills at one a cycle make every 96 output words take at least 120 cycles (0.80). In the
RTL, which reads whole rows, a group of 48 with PREFETCH_WORDS = 0 gave 3,360 words in 10,000
cycles (0.34). With PREFETCH_WORDS = 1 the next row is read while the current one is output, and
one read every second cycle (0.5 a cycle) carries a full output of 1 word a cycle. A second
prefetch word would add 3,072 flops without raising the rate.

The other rates on the way have more slack:

* The tracker takes one word a cycle against 0.859 SPE words a cycle (14% slack).
* The corner turn reads one payload word a cycle against 0.8294, and 95 blocks of 96 reads take
  9,120 of the 10,937 cycles of a frame (17% slack).
* The writer sends up to one member word a cycle against 0.417.

The workload run measures the rate with one group of 48 started at D = 32. The backlog is then
32 x 48 x 8 / 4 = 3,072 output words and shrinks by at most 1 - 0.8294 = 0.17 words a cycle, so
data waits for at least 18,000 cycles. The run counts SVAL over exactly 10,000 cycles from the
first valid word (``FIGURE output_words N``, ``FIGURE output_window_cycles M``). The goal
``output_word_margin`` = 6N - 5M must be at least 0, which needs N >= 8,334. The sequence order
in that run puts SQ 0 to 5 on the six members of bank 0, SQ 6 to 11 on bank 1 and so on, which
concentrates the reads of each stretch of a row on one bank.

Test mode
---------

The design is full scan with ``sg13g2_sdfrbpq`` flops. With TEST high the reset synchronizers,
the release sequence and the LCLK hold counter are bypassed, so RSTN drives every reset pin
directly, and LINE_RESET is masked because it is a scan flop. SCSN is masked from the SPI frame
reset. Clock gates (``sg13g2_slgcp_1``) take SCAN_EN on SCE and are open during shift. The SRAMs
are not scanned. Their BIST pins are tied off and their outputs are seen only through the DOUT and
capture registers.

Each chain holds flops of one clock domain, and there are at most 32. Chain n enters on LD[n] and
leaves on SD[n] through the test multiplexer, which sits after the output delay, so shift data
is not delayed. No chain ends on the first stage of a synchronizer. The chains are stitched by
location after global placement (``flow/stitch.tcl``): each domain starts with one chain, every
further chain goes to the domain whose chains are longest, and the flops are taken in order along
a serpentine of 40 um bands. The falling-edge flops of the SMISO shift register get a chain of
their own. The table gives the estimate from the size table and the chains as stitched in run
r13.

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops (estimate)
     - Chains
     - Length (estimate)
     - Shift time at 50 ns
   * - CLK
     - 19,370
     - 29 (chains 3 to 31)
     - 668
     - 33 us
   * - LCLK
     - 1,150
     - 2 (chains 1 and 2)
     - 575
     - 29 us
   * - SCK
     - 80
     - 1 (chain 0)
     - 80
     - 4 us
   * - CLK, as stitched
     - 20,728
     - 28 (chains 0 to 27)
     - 740 or 741
     - 37 us
   * - LCLK, as stitched
     - 1,123
     - 2 (chains 28 and 29)
     - 561 or 562
     - 28 us
   * - SCK rising and falling, as stitched
     - 51 and 16
     - 2 (chains 30 and 31)
     - 51 and 16
     - 3 us

Floorplan
---------

Die and core
~~~~~~~~~~~~

The die height comes from the east pad row, which is the longest at 44 sites of 80 um. The row
is 3,520 um long, and two 180 um corners and 140 um of seal ring and bond pad at each end give a
die height of 4,160 um. The core sits 140 + 180 + 35 um inside each die edge (35 um for the core
ring), so it is 3,450 um high.

If the kit needs I/O fillers between supply pads and their neighbours, they add to the east row
and to the die height one for one.

The core width W comes from a starting utilization of 52%:

   W = (A_cells + A_macros) / (0.52 x 3,450 um)

The first synthesis figures come from the floorplan stage of run r09 (runs/r09_placed.rst).
The die is 2 um taller than the pad count gives, because one 2 um I/O filler separates two
supply pads on the east row (runs/r01_pad_ring.rst).

A_cells is the synthesized standard-cell area with every flop counted as ``sg13g2_sdfrbpq_1``
(63.5 um2), and A_macros is 8 x 491,634 + 2 x 49,489 = 4,032,050 um2. The die width is W + 710 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (size table below)
     - First synthesis
   * - A_cells
     - 1.65 mm2
     - 2.04 mm2 (21,672 scan flops)
   * - core width W
     - 3,170 um
     - 3,389.76 um (core height 3,451.14 um)
   * - die
     - 3,880 x 4,160 um
     - 4,100 x 4,162 um

Regions
~~~~~~~

The eight banks stand in two columns of four between a west and an east logic strip. Rows 1 and
2 face each other across channel A, rows 3 and 4 across channel B. A macro above its channel is
placed R0 and one below it MX, so every bank's pin edge opens onto a channel that runs the full
core width. The banks block Metal1 to Metal4, so only Metal5 crosses them.

.. list-table::
   :header-rows: 1

   * - From north
     - Height
     - Contents
   * - north band
     - 240 um
     - no rows over the array; the strips' north ends hold the SPI slave and host registers
   * - row 1
     - 626.7 um
     - banks 0 (west column, R0) and 4 (east column, R0)
   * - channel A
     - 180 um
     - pins of banks 0, 4, 1 and 5, their pin and capture registers
   * - row 2
     - 626.7 um
     - banks 1 and 5 (MX)
   * - middle gap
     - 100 um
     - clock root buffers only
   * - row 3
     - 626.7 um
     - banks 2 and 6 (R0)
   * - channel B
     - 180 um
     - pins of banks 2, 6, 3 and 7, their pin and capture registers
   * - row 4
     - 626.7 um
     - banks 3 and 7 (MX)
   * - south band
     - 240 um
     - no rows over the array; the CLK trunk's first buffer in an opening beside the CLK pad

.. list-table::
   :header-rows: 1

   * - From west
     - Width (estimate for W = 3,170 um)
     - Contents
   * - west strip
     - 600 um
     - line receiver and FIFO at the south end, tracker, corner turn macros against the core edge
       at mid height, writer
   * - halo
     - 40 um
     - channel mouths
   * - west bank column
     - 784.5 um
     - banks 0 to 3
   * - spine
     - 120 um
     - no rows: wires between the channels and the middle gap, clock trunk
   * - east bank column
     - 784.5 um
     - banks 4 to 7
   * - halo
     - 40 um
     - channel mouths
   * - east strip
     - 861 um
     - sequencer, reassembly buffer, crossbar, output registers beside the SD pads

The strips take what W leaves after the columns, the spine and the halos, about 40% to the west
and 60% to the east. By the estimate the east strip holds about 11,000 flops and the west about
8,000.

Write data enters the channels from the west strip and read data leaves them to the east strip.
Each bank's pin and capture registers are placed in its channel in front of the macro's pins, and
other logic is kept out of the channels, which are held to 20% cell density. The middle gap and
the bands above and below the array, inside the array's width, are kept free of cells. The
spine was widened from 60 to 120 um and holds no rows. A wire that joins the two channels, or a
channel and the middle gap, can only pass through the spine or the strips, because the banks
block Metal2 to Metal4. In r18 the placer had put 5,948 cells into the middle gap and the
reassembly merge logic into both channels, and global routing overflowed over the banks (runs
r16 to r19). At its busiest point a channel carries the write buses
of four banks, the read buses of two and the read broadcast, about 450 wires, against 857
horizontal tracks on Metal3 and Metal5 in 180 um (53%). Macros and pins are placed by Tcl that
finds them by instance name (``g_bank[N]``, ``u_sram_0``, ``u_sram_1``).

The two 256x32 macros stand turned against the west core edge at mid height, ``u_sram_0`` R90
above ``u_sram_1`` MYR90 with about 18 um between them. Turned, each is 118.78 um wide and
416.64 um high, and its pin edge faces east into the strip. They leave about 500 um of the
strip's width free beside them, where the stacked pair placed upright (R0 above MX) had left
about 250 um, and global routes had gone long ways round it (runs r21 and r24). The 40 um
between the macros and the core edge holds no cells and carries the wires of the LD pads
behind the macros past them (run r25).

The longest data wires are the read return from the west column to the east strip (about 2.5 mm)
and the read broadcast in the opposite direction. The line input registers stand beside their LD pads along the west edge (y = 771 to
3,443 um in r28), so LCLK, whose pad is at the south-west corner, reaches them over up to
2.7 mm.

Clock tree
----------

CLK enters at the middle of the south row. The root buffer is placed where the spine meets the
middle gap, near the core centre. A trunk runs from there up and down the spine and along the
gap to both strips and both channels, and local trees hang from it. Clock gates sit at the roots
of the per-member register banks.

As built (``flow/cts.tcl``), the trunk and the taps are placed by the script and OpenROAD's tree
builder makes only the trees below them, with leaf clusters of 8 at most:

* The pad stands below the blocked south band, so a 40 by 20 um opening is made in the band
  beside it for the first trunk buffer. The trunk then has a buffer in channel B, the root in the
  middle gap and a buffer in channel A, all on the spine.
* The west and east strips are tapped at the two ends of the middle gap, the channels on the
  spine. The bands over the array hold no rows, so the north and south strips exist only at the
  ends of the west and east strips and belong to those branches.
* In each strip the clock gates and the free registers get separate trees from taps of their
  own, because the builder counts a gate as a register and the tree below it comes on top.
* Sub-branches, then branches, are balanced on their mean register arrival at slow by buffers in
  front of the earlier tap. Every clock net is then split to 8 loads at most.
* Each SRAM gets a buffer of its own beside its clock pin, hung on the deepest tree net early
  enough for the macro's hold times (R8) and with room for one more load.

The reset nets get trees of equal depth to all their loads in the same stage, in place of the
fanout buffers of placement.

The 37 system bus registers and the SCLKO pad are taken off the builder's tree and get a branch
of their own. The registers, their delay cells and the test select stand beside their pads along
the east edge, and the branch is a binary tree along that edge, with each buffer midway between
its two halves (15 buffers for 38 pins). Its root is tapped on the register tree about 1 ns
before the mean register arrival. On the builder's tree the registers had been clocked 1.6 ns
after SCLKO at slow and 0.1 ns before it at fast (run r18), which no delay chain could serve at
both corners. On the branch the registers follow SCLKO by about 0.2 ns at slow and 0.1 ns at
fast (run r21).

.. list-table::
   :header-rows: 1

   * - Part of the CLK insertion delay (slow)
     - Budget
   * - pad
     - 0.2 ns
   * - pad to root, 1.8 mm
     - 0.7 ns
   * - trunk to the far corner of a strip
     - 0.8 ns
   * - local tree with clock gate
     - 1.2 ns
   * - total, against the specification's limit of 3.5 ns
     - 2.9 ns

Each SRAM clock pin is hung on the register tree above the leaves that clock its own pin and
capture registers, so that the macro is clocked at least 0.8 ns (slow) and 0.35 ns (fast) before
them. We aim for about 1.0 ns and 0.45 ns. The reason is input hold. The macro's hold times are
up to 1.06 ns (slow) and 0.41 ns (fast) at sharp edges, and rise to 1.38 ns and 0.64 ns with slow
edges, against a register's clock-to-Q of 0.38 ns and 0.16 ns. The early clock also adds to the
DOUT path. The macro inputs keep over 8 ns of setup slack, so more advance costs nothing there.
The same applies to the two corner turn macros.

On placement parasitics (r28) the CLK registers lie between 2.50 and 3.21 ns at slow and the
macros lead their registers by 0.69 to 1.13 ns at slow and 0.35 to 0.55 ns at fast. Bank 5
misses the 0.8 ns at slow. On global-route parasitics the registers reach 4.37 ns, over the
specification's limit.

LCLK and SCK each have a buffer beside their pad and a local tree. The registers that capture the
line inputs, SCSN and SMOSI get a short branch of their own from that buffer.

Power
-----

* A core ring of VDD and VSS on TopMetal1 and TopMetal2, joined by straps to the four VDD and four
  VSS pads (one pair on each side).
* TopMetal1 stripes run north to south and TopMetal2 stripes east to west over the whole core,
  about 10 um wide with a pair every 200 um, so that every bank is crossed by at least three
  TopMetal1 pairs.
* Metal1 follow-pins in the standard-cell rows, joined to the TopMetal1 stripes.
* Over every bank a Metal5 grid across its Metal4 VDD!, VDDARRAY! and VSS! pins, joined to
  TopMetal1.
* The turned corner-turn macros have their Metal4 pins running east to west, so their own grid
  has Metal5 stripes running north to south, a pair every 20 um. The stripes are joined to the
  TopMetal2 stripes that cross the macros, and they close Metal5 over the macros to signals.
* Signals and clocks use Metal1 to Metal5 only.
* IOVDD and IOVSS feed the pad ring. Two of the three pairs stand on the east side beside the 38
  outputs.

We estimate about 60 mW of core power at 87.5 MHz with all 48 members active, most of it in the
clock tree and flops, about 10 mW in the banks. That is about 50 mA per rail. With the grid above
(about 0.35 ohm per square as a mesh) and the ring fed at four points, the static drop comes to a
few millivolts, well inside the 3% limit of 36 mV per rail. Average currents are far below the
DC limits of the kit (15 mA/um on TopMetal1 pad straps). The workload run gives the activity for
the real figure.

I/O budgets
-----------

The figures below are estimates from the kit's Liberty and the floorplan, for the budget sheet.
Sign-off timing of the extracted layout replaces them. Each input pad is ``sg13g2_IOPadIn``,
with board edges of 0.6 ns or faster, and each output ``sg13g2_IOPadOut16mA`` into 10 pF. Late
paths carry a 5% derate and early ones -5%.

Line input
~~~~~~~~~~

LD, LSPE and LJ1 arrive 1.0 to 5.8 ns after LCLK rises at its pin and are captured one LCLK
period later.

.. list-table::
   :header-rows: 1

   * - Part
     - Setup, slow
     - Hold, fast
   * - board (input delay)
     - 5.8 ns
     - 1.0 ns
   * - input pad, LD
     - 0.95 ns (fall)
     - 0.05 ns (rise)
   * - wire to the input register
     - 0.1 to 1.5 ns
     - 0.05 ns
   * - LCLK pad and tree
     - 0.6 ns
     - 0.25 ns
   * - register setup or hold, with uncertainty
     - 0.65 ns
     - 0.07 ns
   * - slack
     - about 4.4 ns
     - about 0.8 ns

System output
~~~~~~~~~~~~~

The data must change 1.0 to 6.83 ns after SCLKO rises at its pin. With the uncertainties the
window is 1.05 to 6.48 ns. SCLKO and the output registers hang on one branch of the clock tree,
so the lag is the registers' clock-to-Q, the delay chain, the test select and the data pad, less
the SCLKO pad, and the small skew of the branch. The pads do not cancel: at fast the data pad
falls in 1.43 ns and SCLKO's pad rises in 2.01 ns, and at slow the data pad rises in 4.64 ns and
SCLKO's in 4.05 ns. The delay chain has to cover that 0.6 ns at fast without pushing the slow lag
past 6.48 ns, which six ``sg13g2_dlygate4sd3_1`` cells do.

.. list-table:: System bus, run r21, clock tree database, placement parasitics
   :header-rows: 1

   * - Part
     - Latest lag, slow (SD[20])
     - Earliest lag, fast (SGRP[0])
   * - register clock less SCLKO pad clock
     - 0.2 ns
     - 0.0 ns
   * - clock-to-Q, delay chain, select and wires
     - 4.4 ns
     - 1.5 ns
   * - data pad less SCLKO pad
     - 0.6 ns
     - -0.6 ns
   * - margin
     - 0.83 ns
     - 0.12 ns

doc/io_budget.rst gives every pad group at both corners. The chain length is the DELAY_STAGES
parameter of ``output_stage``. With four cells and the registers on the builder's tree (run r18)
the bus missed setup at slow by 1.30 ns and hold at fast by 0.37 ns.

SPI
~~~

SCSN and SMOSI arrive at most 40 ns after SCK rises and are sampled on the next rising edge.
SMISO is launched on the falling edge and must be at the pin 40 ns before the next rising edge,
so the chip has 10 ns for it.

.. list-table::
   :header-rows: 1

   * - Path
     - Parts (slow)
     - Slack
   * - SMOSI, SCSN setup
     - 40 ns board, 1.1 ns pad and wire, 0.6 ns SCK pad and tree, 0.65 ns setup
     - about 58 ns
   * - SCSN falling to the first SCK rising edge (recovery of the frame reset)
     - about 30 ns needed, 60 ns left by the board
     - about 30 ns
   * - SMOSI, SCSN hold (fast)
     - 0 ns board, 0.1 ns pad and wire, against 0.25 ns SCK pad and tree
     - about -0.2 ns, fixed by hold repair
   * - SMISO
     - 1.0 ns SCK pad (fall), 0.4 ns tree, 0.45 ns clock-to-Q, 0.2 ns wire, 4.4 ns pad
     - about 3 ns of the 10 ns

RSTN, TEST, SCAN_EN and INTN are asynchronous. Each is bounded in the constraints with its reason.
The shift-mode budgets of the scan ports follow from the tester timing of scan shift in
doc/interface.rst and are derived in doc/io_budget.rst.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
     - Need
     - Margin
   * - member region
     - 341 words
     - 3 x 95 + D = 317 words at D = 32, and 2 more before the first read
     - 22 words, about 2,550 cycles
   * - longest pause at one boundary
     - about 1,000 cycles (16 commits)
     - at most the 2,550 cycles of spare
     - about 1,550 cycles
   * - output share of a group of N
     - first claim on N of every 48 cycles
     - N x 0.8294 / 48 words a cycle, its line rate
     - 20%
   * - read latency
     - 5 cycles
     - at most 5
     - none
   * - crossbar latency
     - 4 cycles
     - at most 4
     - none
   * - line FIFO
     - 32 words
     - 29 at a frame end (26 waiting, 3 in the pointer synchronizers)
     - 3 words
   * - bank write queue
     - 4 words a bank
     - at most 2 in the cases we worked
     - 2 words
   * - refill reads of one group
     - 1 every second cycle
     - 0.42 a cycle at 5 of 6 (group of 48)
     - 20%
   * - stopped group's commit
     - 53 cycles
     - at most 64
     - 11 cycles
   * - SRAM DOUT to capture (slow)
     - 11.428 + 0.8 ns
     - 9.45 + 0.35 + 0.3 + 0.1 ns
     - about 2.0 ns
   * - SRAM input hold (slow, fast)
     - clock 0.8 and 0.35 ns early
     - advance of 1.06 - 0.38 + 0.05 = 0.73 ns and 0.41 - 0.16 + 0.05 = 0.30 ns
     - 0.07 and 0.05 ns at the minimum advance
   * - CLK insertion
     - 2.9 ns
     - at most 3.5 ns
     - 0.6 ns
   * - static IR drop
     - a few mV
     - at most 36 mV
     - large

The line FIFO fills at the end of every frame. The last block of a frame is 48 words, which fill
one macro in 54 CLK cycles while the other still needs 96 reads. For the remaining 42 cycles (37
LCLK words) the corner turn takes nothing. The first 12 of those words are the next frame's path
overhead, which the tracker consumes, and about 25 payload words, 26 with the pipeline, wait in
the FIFO. A TOH gap inside that window only lowers the figure. The write side sees the read
pointer up to 3 words late, so 29 of the 32 entries are used. A unit simulation of the line side
saw exactly that peak at every frame end over 177 J1 positions. The margin is thin. A stall of
the corner turn at a frame end longer than about 40 cycles would overflow the FIFO, and the RTL
asserts that it never overflows.

The bank write queues are short because reads cannot hold one bank for long. A bank receives one
member word every 16 cycles from the corner turn. Reads to one bank come in bursts of at most 12
(two words for each of its six members) and average at most half of the cycles, because every
member word feeds two output words. With four entries the corner turn does not stall on a bank in
any case we worked.

The SRAM read figure counts the 9.0 ns clock-to-DOUT with its 5% derate, the uncertainty, the
capture register's setup and the wire beside the bank. Without the early clock it would be about
1.2 ns.

The register lag and the start point of doc/interface.rst are counted from the LCLK edge that
samples the LD word. An LCLK period of 12.86 ns is 1.13 CLK cycles. The word is written into the
FIFO on the next LCLK edge, and its pointer crosses and loads the head register within 3 cycles.
Up to 32 words can be ahead of it, and they leave one a cycle. The corner turn's write side waits
only after the last payload word of a frame, and none of the words counted here is held by that
wait: path overhead is consumed at once, and the last word of a block arrives after the wait. Such
a word therefore reaches the head within 1.13 + 3 + 32 = 36.1 cycles. From there:

* An H4 word changes the member registers 2 cycles later and the sticky alarm bits 3 cycles
  later, 39.1 cycles in all.
* The first word of a J1 group starts the sweep, which writes quad 11 on the 14th edge, 50.1
  cycles in all, so the specification says 60.
* A J1 group held behind a sweep has quad 11 written on the 25th edge. With whole J1 groups it
  comes at most 11 words after a wrap of the count. Those words are path overhead, and the
  9,396-word frame before the wrap has emptied the FIFO, so the J1 word reaches the head within
  1.13 + 3 + 1 = 5.1 cycles, 30.1 cycles in all.
* The last word of a block leaves the corner turn for member 47 105 cycles later: 2 cycles to the
  swap, 96 reads with round 7 of quad 11 last, 4 to the hold register and 3 words ahead of member
  47. Its bank queue sends it within 16 cycles (a burst of 12 reads to that bank and the round
  robin), and the mirror counts it 2 edges after it is sent. The scanner visits member 47 within
  47 cycles of that, and a waiting group starts on the third edge after the visit. That gives
  36.1 + 107 + 16 + 50 = 209.1 cycles, so the specification says 210. A member in an earlier
  quad receives its last byte earlier and waits longer for the end of the round, which comes to
  2.9 cycles less per quad.

Size
----

The estimates count flops from the storage of the plan, before the RTL was written. The
synthesized counts beside them come from ``make cell-count``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops (estimate)
     - Cells (estimate)
     - Cells (synthesized, PREFETCH_WORDS = 1)
   * - ``line_rx``, ``line_fifo``
     - 1,200
     - 2,300
     - 5,923
   * - ``member_tracker``
     - 3,300
     - 7,500
     - 11,398
   * - ``corner_turn``
     - 450
     - 1,300
     - 2,299
   * - ``deskew_writer``
     - 2,950
     - 4,800
     - 13,505
   * - ``deskew_bank`` x8
     - 1,140
     - 1,400
     - 1,496
   * - ``group_sequencer``
     - 4,400
     - 10,000
     - 36,472
   * - ``reassembly_buffer``
     - 6,400
     - 11,500
     - 22,814
   * - ``deinterleave_xbar``, ``output_stage``
     - 200
     - 3,000
     - 7,288
   * - ``spi_slave``, ``host_regs``, ``reset_ctrl``
     - 550
     - 2,000
     - 1,932
   * - total
     - 20,600
     - 43,800
     - 103,128

The synthesized counts are from ``make cell-count`` at commit a72a1bd (runs/cell_count.rst,
which also gives flops, area and the counts at PREFETCH_WORDS = 0: 92,737 cells). The design
comes out at 103,128 cells and 21,933 flops. The flop count is as planned, but the estimate left
out the sequencer's per-member lookups and 16 parallel alignment rounds, the reassembly buffer's
byte windows and the writer's queues.

The requirements estimate about 32,000 cells, and the ceiling is twice that, 64,000, which
sign-off's size check holds at 1.5 times, 96,000 synthesized cells. The design misses it:
sign-off counted 107,551 cells, buffers and ties aside, in run r61. At PREFETCH_WORDS = 0 the count is under the bar,
but the throughput requirement is then missed, so the size miss stands open.

PREFETCH_WORDS is planned at 1 because the throughput goal needs it, and the RTL keeps 0
buildable. The queue depth is a second lever, since two entries a bank would save about 1,200
flops. Neither is used for size.

Model checking
--------------

The table switch (host writes, commit requests, LCAS packets and boundaries) and the read
pipeline (refill, bank queues, commit events, crossbar and the boundary pause) are checked in
Murphi at the smallest size at which requests collide, in ``model/table_switch.m`` and
``model/read_pipeline.m``, with ``make model``. doc/models.rst gives each model's size, what it
leaves out, what it found and what its writer had to decide. A rule that a model adds or changes
is carried into this plan.
