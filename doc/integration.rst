keatite-vcat integration notes
==============================

keatite-vcat is a flat chip in a 100-lead LQFP. Its 96 pads stand in one ring around the core
(``u_core``) on a 4,130 x 4,162 um die, and the pad ring and core are signed off as one level,
``keatite_vcat``. The core runs on 1.2 V and the pads on 3.3 V. The pins, registers and resets
are specified in doc/interface.rst, and these notes add what the board, the tester and the chip
integration need beside it.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Voltage
     - Pads
     - Feeds
   * - VDD
     - 1.2 V
     - ``pad_vdd_w``, ``pad_vdd_s``, ``pad_vdd_e``, ``pad_vdd_n``
     - core logic, SRAMs, the core side of every pad
   * - VSS
     - 0 V
     - ``pad_vss_w``, ``pad_vss_s``, ``pad_vss_e``, ``pad_vss_n``
     - return of VDD
   * - IOVDD
     - 3.3 V
     - ``pad_iovdd_w``, ``pad_iovdd_e0``, ``pad_iovdd_e1``
     - pad drivers and receivers
   * - IOVSS
     - 0 V
     - ``pad_iovss_w``, ``pad_iovss_e0``, ``pad_iovss_e1``
     - return of IOVDD

* The four nets run as rails through every pad, corner and filler of the ring, so all pads of one
  net are joined on the die. Each VDD and VSS pad also has its own strap to the core ring.
* Two of the three IOVDD and IOVSS pairs sit on the east row, beside the 38 output drivers of the
  system bus and SCLKO.
* Every supply pad must be bonded and decoupled on the board. The static IR drop of sign-off
  (0.72% on VDD and 0.69% on VSS against 3%, run r62l2 on the final database of r62) is computed with VDD and VSS fed only at
  these eight pads.
* Sign-off estimates 129.4 mW for the chip at typ on test=workload, of which 32.5 mW is in the
  pads and 45.6 mW in the clock network (run r62l2 on the final database of r62).
* Nothing in the design depends on the order in which VDD and IOVDD come up, since RSTN is held
  low until both are stable. Whether the kit's pad cells need an order has not been analysed in
  this project.

Power-up and reset
------------------

RSTN must be held low while the supplies ramp and until CLK and LCLK run. It is asserted
asynchronously, so every flop is reset at once, and it is released through a two-flop
synchronizer in each of CLK and LCLK. While RSTN is low, SVAL, SGRP and SD are low, INTN is high
and SMISO is low, and SPI frames are ignored.

The release runs on CLK and LCLK edges counted from the rising edge of RSTN, with SCSN high:

.. list-table::
   :header-rows: 1

   * - Edge after RSTN rises
     - Event
   * - 3rd CLK edge
     - one-cycle reset pulse of the SPI logic
   * - about the 5th CLK edge
     - SPI logic released, if SCSN (synchronized into CLK) is high
   * - about the 6th CLK edge
     - core and line resets of the CLK domain released
   * - 16th LCLK edge
     - line input released; the word at the 17th edge is the first one taken

A host may therefore start its first frame 100 ns after RSTN rises, provided SCSN stayed high over
that time. A host that holds SCSN low keeps only the SPI logic in reset. CLK must run during every
SPI transfer.

Two soft resets are written over SPI. Their effect on every other domain is given in
doc/interface.rst (Resets).

.. list-table::
   :header-rows: 1

   * - Bit
     - Holds in reset
     - Seen at the pins
     - Release
   * - CONTROL[0], LINE_RESET
     - line input, line FIFO, member tracker, corner turn, deskew writer
     - the line bus is ignored; running groups stop with LOA and their output ends
     - CLK side two CLK edges after the write that clears the bit, line input 16 LCLK edges after
       it; lock returns within 17 frames
   * - GROUP_RESET[g]
     - the read side of group g
     - group g sends at most 3 more words; other groups run on
     - the group takes a pending commit first, then aligns again

Tables, registers and pending commits keep their values through both soft resets. Only RSTN
returns the register map to its reset values.

Bring-up over SPI
-----------------

A frame is 40 bits in SPI mode 0, most significant bit first, at up to 10 MHz: a read bit, a
15-bit address, 8 turnaround bits and 16 data bits. The first 16 bits of a read of address A are
therefore 0x8000 + A, and those of a write are A. SCSN must stay high for at least 100 ns between
frames. A write takes effect within 8 CLK cycles of the 40th rising edge of SCK.

We bring a group up from reset in these steps:

#. Read ID (0x000) and VERSION (0x001). They return 0x4B56 and 0x0001.
#. Wait for multiframe lock, which takes up to 17 frames (about 2.1 ms) after the line input
   leaves reset. LOCK (0x010 to 0x012) has a 1 for each locked member, and MEMBER_MFI
   (0x100 + m) gives each member's MFI.
#. Clear the alarms that the start-up left set, by writing 0xFFFF to LOM (0x014 to 0x016), CRC
   (0x018 to 0x01A), SQC (0x01C to 0x01E), GROUP_LOA (0x020) and GROUP_OVR (0x021), and 1 to
   FIFO_STATUS (0x00A). Then enable the interrupts in INT_ENABLE (0x009).
#. Set START_DEPTH (0x003, 32 words after reset) and LCAS_MODE (0x005) if the defaults do not
   serve.
#. Write the shadow entry of each member m of group g with sequence number s: SHADOW (0x080 + m)
   = 0x8000 + 256 x g + s. The N members of a group must carry the sequence numbers 0 to N-1, each
   once.
#. Write 1 to bit g of COMMIT (0x006). The group is stopped, so it takes the commit within
   64 cycles when no other commit is under way. Bit g of COMMIT reads 1 until then, and bit g of
   COMMIT_REFUSED (0x007) must read 0 afterwards.
#. GROUP_STATUS (0x040 + g) moves from ALIGN (1) through WAIT (2) to RUN (3), with N in bits
   [13:8]. Output begins with byte 0 of the read frame (GROUP_FRAME, 0x050 + g) within 400 CLK
   cycles of the start point, and SVAL is high on every word, with the group on SGRP.

For one group of all 48 members, for example, the host writes 0x8000 + m to 0x080 + m for m = 0
to 47 and then 0x0001 to COMMIT. A group that stays in ALIGN without GROUP_RESET has a member that
is not locked or lies more than 3 frames from the others.

Test mode and scan
------------------

TEST high selects test mode. The reset synchronizers, the release sequence and the LCLK hold
counter are then bypassed, so RSTN resets every flop directly, and LINE_RESET is masked. SCAN_EN
high shifts every scan flop and holds the clock gates open. The SRAMs are not scanned. Their BIST
pins are tied off, so the memories are tested only through the functional path.

There are 32 chains of ``sg13g2_sdfrbpq`` flops, each in one clock domain. Chain n enters on LD[n]
and leaves on SD[n], through a multiplexer behind the output delay, so shift data is not delayed.
The chains as stitched in run r66 (the present RTL):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Shift cycles
   * - 0 to 27
     - CLK
     - 778 or 779
     - 778 or 779
   * - 28, 29
     - LCLK
     - 561, 562
     - 561, 562
   * - 30
     - SCK, rising edge
     - 51
     - 51
   * - 31
     - SCK, falling edge (SMISO shift register)
     - 16
     - 15

The tester shifts at 20 MHz with CLK, LCLK and SCK in phase, and its drive and strobe times are
given in doc/interface.rst (Scan shift timing). A full load takes 779 cycles, or 38.95 us. TEST,
SCAN_EN and RSTN are held high through the shift, and SGRP, SVAL, SCLKO, SMISO and INTN must be
masked. ``scripts/scan_flush`` shifts a pattern through every chain of the routed netlist
(22,957 flops, 962 cycles, on the final netlist of run r62).

Capture cycles, with TEST high and SCAN_EN low, are timed by neither the func nor the shift
constraints. We expect them to run at the shift rate, but their timing with TEST high has not
been checked. This release has no ATPG pattern set.

Pads and bond-out
-----------------

Leads are numbered counter-clockwise from the north end of the west row: the west row from north
to south, the south row from west to east, the east row from south to north and the north row
from east to west. The west and east rows hold their signals in the predecessor's order (LD[31:0],
LSPE, LJ1, LCLK and SD[31:0], SGRP[3:0], SVAL, SCLKO), with the supply pads between the signal
groups. The specification does not place the four leads that the chip leaves unused, and the
table puts them last, at leads 97 to 100.

Each of the 96 pads has one 70 x 70 um bond pad (the flow platform's ``bondpad_70x70``, a full stack from
Metal2 to TopMetal2 under a passivation opening). It lies in the 140 um between the pad row and
the die edge, 5 um in from the pad's sides and 4 um off the pad's outer edge, and a 70 x 4 um
bridge joins it to the pad cell's pad metal on every metal layer that the pad cell draws at that
edge, so that the pad metal leaves the bond pad's opening for 7 um, as the kit's recommended rule
Pad.fR asks (the pad cell's own strip is 3 um). Its centre is 39 um outside the pad cell, in the
middle of its width. The bond pads are
added when the GDS is streamed (flow/gds.py) and are not in the database. The package has 25 leads
a side and the rows hold 39, 7, 44 and 6 pads, so the bond-out turns the package corners. Wire
lengths and angles are for the assembly's bond rules and are not checked in this project.

The table is generated by ``make pad-list RUN=rNN`` (scripts/pad_list.tcl) from the final database
of the run named, here run r52. The script stops without writing it when a pad lies on no row,
faces the wrong edge, shares a place with another pad or reaches no single port, when a signal of
the west or east row is out of the predecessor's order or a row lacks one of its signals, or when
the count of supply pads differs from four VDD, four VSS, three IOVDD and three IOVSS pads.
``make pad-list-negative`` runs it without a database and on a copy with LD[4] and LD[3]
swapped, and expects both to fail.

In the table, domain I/O is the 3.3 V pad supply and core the 1.2 V core supply. The bond pad
centres are in um from the die's lower-left corner.

.. include:: pad_list.rst

Die and pad ring
----------------

The die is set by the east pad row. Its 44 pads, one 2 um filler and two 180 um corners, with
140 um of seal ring and bond pad at each end, give a die height of 4,162 um. The core sits 355 um
inside each die edge: 140 um of seal ring and bond pad, the 180 um pad row and 35 um for the core
ring. Its width was fixed at RTL freeze from 52% utilization of the synthesized cell area, with
every flop counted as ``sg13g2_sdfrbpq_1``, plus the macros. The die is 4,130 x 4,162 um and the
core 3,419.52 x 3,451.14 um. The bank array is centred in the core, and the strips beside it
share the remaining width in proportion to their units' area.

The kit's supply pads break contact spacing (Cnt.b) against some neighbours: an IOVDD pad
against an IOVSS, VSS or input pad to its right, and an IOVSS pad against a VDD pad to its right,
in the pads' own frame. On the packed east row this places a 2 um filler between ``pad_iovss_e0``
and ``pad_vdd_e``. The other rows are spread on a 10 um grid with at least 10 um between pads, and
every gap is filled with the kit's I/O fillers.

Each port's pin is the Metal5 part of its pad's bond pin, so that no signal shape stands above
Metal5. Bond pads are not in these databases but only in the GDS (see Pads and bond-out).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width and pitch
   * - core ring, VDD outside VSS
     - TopMetal1 upright, TopMetal2 across
     - 12 um, 3 um apart, 3 um from the core
   * - stripes
     - TopMetal1 and TopMetal2
     - 10 um, a VDD and VSS pair every 200 um
   * - follow-pins
     - Metal1
     - 0.44 um on every row
   * - SRAM grids
     - Metal5 across the macros' Metal4 pins, joined to TopMetal1
     - 2.2 um at 20 um
   * - pad straps
     - TopMetal2, or TopMetal1 under the ring
     - 20 um, one for each VDD and VSS pad

The kit's pads carry VDD and VSS as rails on TopMetal1, 140 to 158 um and 160 to 178 um in from
their outer edge. Each strap joins the ring to those rails within its own pad's span. Where a
strap changes metal it has one TopVia2 array (0.9 um cuts, 1.1 um apart), kept 1.06 um clear of
the grid's own TopVia2 arrays. A VDD pad joins its rail to TopMetal2 with cuts of its own, so its
strap has no array at the rail. The worst array carries 0.41 mA a cut against the technology
LEF's 10 mA (west VSS strap at the ring, run r29).

Abutment puts the pad row's four rails on nets named after a corner cell. The final stage moves
every pad, corner and filler supply pin onto VDD, VSS, IOVDD and IOVSS, so that the netlist, the
DEF and sign-off see one net for each supply. Sign-off feeds each net at the supply pads
(``power.sources`` in signoff/keatite_vcat.toml):

.. list-table::
   :header-rows: 1

   * - Net
     - Feed points
     - Layer
   * - VDD
     - pad end of the strap of each VDD pad (west, south, north, east)
     - TopMetal2
   * - VSS
     - pad end of the strap of each VSS pad
     - TopMetal2 on the west and east rows, TopMetal1 on the south and north rows
   * - IOVDD, IOVSS
     - bond pin of each IOVDD and IOVSS pad
     - TopMetal2

The points are fixed coordinates taken from the floorplan, so a change of the pad order or the
die size must be carried into the configuration. Sign-off's grid check still passed with one VDD
point moved off every wire, so ``make check-sources`` checks that every point lies on a shape of
its net.

Constraints
-----------

The functional mode holds TEST and SCAN_EN low by case analysis and the shift mode holds both
high. Both set 0.35 ns of setup and 0.05 ns of hold uncertainty on every clock, 5% derates on
cells and nets, a fanout limit of 8 and 10 pF on the system bus and SCLKO.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func
     - shift
   * - CLK
     - CLK port
     - 11.428 ns
     - 50 ns
   * - LCLK
     - LCLK port
     - 12.86 ns
     - 50 ns
   * - SCK
     - SCK port
     - 100 ns
     - 50 ns
   * - SCLKO
     - generated on the SCLKO port from CLK
     - CLK forwarded
     - CLK forwarded

Crossings between CLK, LCLK and SCK are bounded by ``set_max_delay -ignore_clock_latency`` of one
CLK period (one shift period in shift mode) with ``set_false_path -hold``. SCSN is also
synchronized into the CLK domain, and that path gets the 40 ns SPI budget plus one CLK period.
RSTN and INTN are bounded by one period from and to their ports.

In shift mode the tester drives LD 10 ns after the clock edge and strobes SD at 45 ns of the
50 ns cycle, each within 1 ns (doc/interface.rst, Scan shift timing). The SDC gives this as input
delays of 8 to 12 ns and output delays of 3 to 7 ns against each of CLK, LCLK and SCK.

Before the clock tree the flow gives SCLKO the delay of a system bus pad as source latency,
because the ideal clock leaves out its own pad. Sign-off times the propagated clocks and needs no
such term.

Views
-----

``make views`` writes every hand-off view into ``build/flow/final/``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
     - Written by
   * - layout with seal ring, bond pads, metal and active fill
     - ``keatite_vcat.gds``
     - ``make gds``
     - the kit's ``sealring.py``, flow/gds.py, flow/fill.py
   * - abstract of the chip
     - ``keatite_vcat.lef``
     - final stage
     - flow/finish.tcl
   * - netlist, fill cells left out
     - ``keatite_vcat.v``
     - final stage
     - flow/finish.tcl
   * - placed and routed design
     - ``keatite_vcat.odb``, ``keatite_vcat.def``
     - final stage
     - flow/finish.tcl
   * - timing model of the functional mode at slow, typical and fast
     - ``keatite_vcat_slow.lib``, ``keatite_vcat_typ.lib``, ``keatite_vcat_fast.lib``
     - ``make views``
     - flow/views.tcl
   * - parasitics at slow, typical and fast
     - ``keatite_vcat_slow.spef``, ``keatite_vcat_typ.spef``, ``keatite_vcat_fast.spef``
     - ``make views``
     - flow/views.tcl
   * - constraints of each mode, as read with the clock tree built
     - ``keatite_vcat_func.sdc``, ``keatite_vcat_shift.sdc``
     - ``make views``
     - flow/mode_sdc.tcl

Each corner's SPEF and Liberty come from one OpenROAD session that loads only that corner's
Liberty, because with several corners loaded a fast view takes the slow corner's clock-to-output.
The session extracts the routed database, writes and reads back the SPEF, reads the functional
SDC and writes the timing model, with the worst paths and a summary beside it
(``setup_<corner>.txt``, ``hold_<corner>.txt``, ``summary_<corner>.txt``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Pads
     - SRAMs
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_3p0V_125C``
     - ``slow_1p08V_125C``
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p2V_3p3V_25C``
     - ``typ_1p20V_25C``
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_3p6V_m40C``
     - ``fast_1p32V_m55C``

The kit gives one extraction rule file fitted to a reference extractor
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``), so the three corners share it and
their SPEF files hold the same extraction. The kit also has min, nom and max rule files made
with open tools, which its own configuration leaves unused. On the final database of run r26
the max file gave 2 to 3.5 times the capacitance on the five nets that we compared, and a setup
WNS of -52.02 ns at slow against -6.19 ns with the fitted file, so we do not use them. Sign-off
extracts its own parasitics and does not read these files.

Each mode's SDC is written by ``write_sdc`` after the committed file of that mode
(``constraints/<mode>.sdc``) has been read with ``clock_tree_built`` set, so the clocks are
propagated and every pattern is expanded to the objects that it matches. A new file in
``constraints/`` adds a mode. Each view is redone when the content of its inputs changes: the
corners and modes keep their stamps in ``build/flow/views_<corner>/`` and
``build/flow/sdc_<mode>/``, and the GDS in ``build/flow/gds/``. To write the views of a final
database that was copied in rather than built, make is told to take it as it is:
``make -o build/flow/final/keatite_vcat.odb views``.

Building
--------

Every stage is one script under ``flow/`` and leaves a database in ``build/flow/<stage>/``. A
stage reruns when the content of its inputs changes, not their dates: each stage keeps a hash of
its inputs in ``inputs.sha``. The RTL file list is read from ``design.json``. OpenROAD runs on 8
threads (``THREADS``).

.. list-table::
   :header-rows: 1

   * - Target
     - Does
     - Leaves
   * - ``make synth``
     - Yosys synthesis at the slow corner, pads and SRAMs as black boxes
     - ``build/flow/synth/keatite_vcat.v``
   * - ``make floorplan``
     - die, pad ring, banks, blockages, spine kept free of rows
     - ``build/flow/floorplan/floorplan.odb``
   * - ``make scan``
     - scan replacement and supply connection
     - ``build/flow/scan/scan.odb``
   * - ``make pdn``
     - core ring, pad straps, stripes, follow-pins and SRAM grids
     - ``build/flow/pdn/pdn.odb``
   * - ``make global-place``
     - a tie cell for each constant pin, global placement, design repair (test nets included) and
       legalization
     - ``build/flow/place/global.odb``
   * - ``make stitch``
     - scan chains stitched by location, SD test muxes
     - ``build/flow/stitch/stitched.odb``, ``chains.txt``
   * - ``make place``
     - design repair and setup repair at the slow corner, legalization, worst-path reports
     - ``build/flow/place/placed.odb``
   * - ``make cts``
     - clock trees, early SRAM clocks, setup repair at slow and hold repair at both corners
     - ``build/flow/cts/cts.odb``
   * - ``make global-route``
     - diodes at the macro pins, the gap between the corner-turn macros cleared of cells and
       Metal4 blocked beside them, global route, two rounds of repair, antenna repair (its
       reroutes may keep overflow), fill cells
     - ``build/flow/route/global.odb``
   * - ``make sram-lead``
     - in a session of its own: the global route again, SRAMs hung higher in the tree where they
       lead their registers by less than 1.3 ns at slow on its routes
     - ``build/flow/route/leads.odb``
   * - ``make global-repair``
     - in a session of its own: the global route again (overflow that remains is left to the
       detailed router), slew, capacitance, setup and hold repair on its routes, the whole design
       routed once more, fill cells
     - ``build/flow/route/repaired.odb``
   * - ``make route``
     - detailed route on Metal2 to Metal5
     - ``build/flow/route/routed.odb``
   * - ``make antennas``
     - antenna diodes, one kept beside each gate that needs it, and an incremental route of the
       nets that gained one (up to three rounds)
     - ``build/flow/route/antennas.odb``
   * - ``make eco``
     - on extracted parasitics: the clock tree's delay buffers trimmed to the extracted arrivals,
       SRAMs hung higher where they lead by less than 1.1 ns, slow clock leaves split, hold cells
       taken off failing setup paths where hold keeps its margin without them, then slew,
       capacitance, setup and hold repair with the antenna diodes disconnected (sign-off counts
       fanout without them), a buffer beside each driver still over 2.0 ns of slew or its
       capacitance limit on the extracted wires, and the changed nets routed again (``build/flow/eco/routed.odb``);
       in a second session, antenna repair on that route, and a result that times worse is
       rejected and the antenna stage's database handed on
     - ``build/flow/route/eco.odb``
   * - ``make views``
     - final database and every hand-off view (Views, above)
     - ``build/flow/final/``
   * - ``make gds``
     - stream-out with the kit's cell layouts, seal ring, bond pads, metal and active fill
     - ``build/flow/final/keatite_vcat.gds``
   * - ``make pad-list RUN=rNN``
     - the bond-out table of this note from the final database of run rNN
     - ``doc/pad_list.rst``
   * - ``make signoff``
     - all of the above, ``signoff run`` on the result, then the project's own checks
     - ``build/signoff/keatite_vcat``
   * - ``make ci-flow``
     - the flow through ``stitched.odb`` and its checks (below)
     -
   * - ``make early``
     - ``signoff run --early`` on ``stitched.odb``
     - ``build/signoff-early``
   * - ``make check-floorplan``, ``make check-scan``
     - the floorplan check and the scan chain rules on ``stitched.odb``
     -
   * - ``make check-floorplan-negative``, ``make own-checks-negative``, ``make pad-list-negative``
     - the same checks and the pad list on broken copies, which must fail
     - ``build/flow/negative``
   * - ``make own-checks``
     - scan rules and scan flush on the final netlist, insertion delay, utilization,
       electromigration, four-state reset simulation (doc/verification.rst)
     - ``build/flow/own``
   * - ``make cell-count``
     - cells and area by unit at PREFETCH_WORDS 1 and 0
     - ``runs/cell_count.rst``
   * - ``make bench``, ``make model``
     - the testbench under sign-off, the protocol models
     -
   * - ``make picture``
     - a PNG of the routed layout
     - ``runs/routed.png``

In CI, ``make ci-flow``, ``make early``, ``make check-floorplan`` and ``make check-scan`` run
beside and after the bench with its coverage and mutants. The
flow checks in ``make ci-flow`` fail on any of these:

* an STA warning that a name in the SDC was not found, or an unconstrained endpoint other than
  the SCLKO port (the generated clock's own port, which OpenSTA lists without a check);
* a register without a clock, a combinational loop or a bad generated clock;
* a macro that is not fixed, is off the 0.005 um grid, lies outside the core, overlaps another or
  stands in an orientation other than R0 or MX;
* a supply pin of any instance that is unconnected or on a signal net, a VDD or VSS pad without a
  strap, or a failure of ``check_power_grid`` on VDD or VSS.

Known limits of this release
----------------------------

The chip is not signed off. The README's table of targets and results gives the latest figure
of each target with the run it comes from, and signoff/pending lists every open item with its
figure.

Beside these figures:

* The SRAMs are tested only through the functional path, capture cycles are not timed, and no
  ATPG pattern set is delivered.
* The specification gives the signals of the north and south rows but not their order, and does
  not place the four unused leads. The pad list takes the rows as placed and the unused leads as
  97 to 100.
* A power-up order between VDD and IOVDD has not been analysed.
