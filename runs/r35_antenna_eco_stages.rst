r35: antenna and ECO stages on r30's route
==========================================

r30's route converged to 0 router violations, but the antenna stage stopped with DRT-0206 on
16 input port nets, and the ECO had never run on a converged route. We ran both stages on r30's
databases in a scratch folder (6 threads) until they ended cleanly. The fixes are in commits
118b7e0, dbd0b34 and the antenna rounds shared by both stages.

Port nets
---------

Each port's pin is a Metal5 copy of its pad's bond pin, so its net needs no wire. In the
antenna session, after ``repair_antennas``, 81 of the 82 port nets carried a stub wire, and the
incremental route could not join them to the pin::

    Error: LD[3] 1 pin not visited #guides = 2
    [ERROR DRT-0206] checkConnectivity error.

Taking the port pins out for the route gave ``[ERROR DRT-0415] Net CLK already has routes``, and
holding the nets special with their guides in place gave DRT-0218 (r30). ``flow/port_pins.tcl``
now removes the guides and any wire of each port net, holds it special while the router runs,
and releases it after. The antenna stage and the ECO both use it::

    port nets: 82 held for the route, 81 of them had a wire

Extraction in the ECO
---------------------

The ECO extracted in its own session and then routed. The router stopped on wires that had been
orthogonal in the antenna database::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(514.17, 2356.585) end=(515.04, 2356.62), layer Metal2 on net net13202

The database holds a 35 nm jog there (514.17 to 515.04 at y 2356.585, then up to 2356.62), which
extraction had merged into one slanted segment. Extraction now runs in a session of its own
(``flow/extract.tcl``), on the antenna database before repair and on the written ECO database
after. A hold buffer (``hold47836``) was also left unplaced, since the ECO's legalizer had the
default reach of 500 sites, short of the blocked bands. It now has the flow's 1,000.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage on r30
     - Result
   * - antenna stage
     - 3 rounds: 221, 8 and 2 nets over the ratio, 386, 18 and 4 diodes, 0 router violations
       after each round, 0 nets left; about 16 min a round
   * - ECO, before (extracted)
     - WNS -4.01 ns, TNS -473.97 ns, hold -0.32 ns, 280 slew and 107 capacitance misses
   * - ECO repair
     - 238 buffers and 48 resized for slew and capacitance, 653 resized for setup (-0.73 ns on
       the old wires), 319 hold buffers; 2,118 nets routed again
   * - ECO route
     - 25,284, 2,550, 2,153, 20, 2, 1, 1, 0 violations
   * - ECO, after (extracted)
     - WNS -4.12 ns, TNS -479.23 ns, hold -0.09 ns, 137 slew and 80 capacitance misses, 59 nets
       over the antenna ratio
   * - stage time
     - about 33 min

r30 carries the old RTL and tree, with -2.71 ns at global route, so its timing says little about
the ECO's reach. The setup repair's -0.73 ns on the old wires became -4.12 ns once the changed
nets were routed again; that was not traced. The 59 antenna nets after the ECO's route led to
the antenna rounds in the ECO itself (``flow/antenna_rounds.tcl``). We ran those rounds on this
ECO database through ``flow/antennas.tcl`` (commit 943c0f5)::

    antenna round 1: 0 routing violations
    antenna round 2: 0 routing violations
    antenna round 3: 0 routing violations
    antennas: 0 nets over the ratio after 3 rounds, 0 routing violations

The nets over the ratio went from 59 to 3, 1 and 0, with 100, 3 and 1 diodes. The ECO stage with
the rounds inside it has not run as one piece, and sign-off's antenna check has not read the
result.
