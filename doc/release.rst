keatite-vcat release 1.0
========================

Release 1.0 is the flat chip ``keatite_vcat`` with its hand-off views, built from one commit of
this repository by one sign-off run. The commit, the run and their figures are given in the
table at the end of this note.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Files
     - Made by
   * - layout
     - ``build/flow/final/keatite_vcat.gds``
     - ``make gds``
   * - abstract, netlist and routed design
     - ``keatite_vcat.lef``, ``keatite_vcat.v``, ``keatite_vcat.def``, ``keatite_vcat.odb`` in
       ``build/flow/final/``
     - final stage of ``make views``
   * - timing models and parasitics at slow, typical and fast
     - ``keatite_vcat_<corner>.lib``, ``keatite_vcat_<corner>.spef`` in ``build/flow/final/``
     - ``make views``
   * - constraints of the func and shift modes
     - ``keatite_vcat_<mode>.sdc`` in ``build/flow/final/``
     - ``make views``
   * - pad list with bond-out
     - ``doc/pad_list.rst``, shown in doc/integration.rst
     - ``make pad-list RUN=rNN``
   * - I/O budget sheet
     - ``build/flow/own/io_budget_slow.rst``, ``io_budget_fast.rst``, summarized in
       doc/io_budget.rst
     - ``make io-budget``
   * - specification, pins and registers
     - doc/plan.rst, doc/interface.rst
     - committed
   * - integration notes, design review, verification, models
     - doc/integration.rst, doc/design_review.rst, doc/verification.rst, doc/models.rst
     - committed
   * - run records
     - runs/
     - committed

The views are described in doc/integration.rst (Views), and none of them is committed. The
repository holds the RTL, the testbench, the constraints, the flow and the sign-off
configuration from which they are built.

Building the release
--------------------

The release is built from a clean checkout of the release commit:

#. ``make signoff`` rebuilds the chip from synthesis to the GDS and every view, runs
   ``signoff run signoff/keatite_vcat.toml`` on it and then the project's own checks
   (``make own-checks``). Its report is ``build/signoff/keatite_vcat/report.json``.
#. ``signoff run signoff/keatite_vcat.toml --release`` applies the release bars, under which no
   item may stay open in signoff/pending.
#. ``make pad-list RUN=rNN`` and ``make io-budget`` regenerate the pad list and the budget sheet
   from the same final database, and the figures below and in doc/integration.rst (Known limits
   of this release) are taken from the run.

The release stands only when the ``--release`` run gives SIGNOFF PASS and every own check passes.

Release figures
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - commit
     - 9b98520 (RTL of ee692ab)
     - run r26
   * - sign-off verdict
     - SIGNOFF FAIL, 19 checks pass
     - run r26, ``signoff run``
   * - release verdict
     - not run
     - run r26
   * - setup WNS on CLK at slow
     - -7.93 ns (TNS -1,843 ns)
     - run r26, signoff slack
   * - hold WNS at fast
     - -0.64 ns
     - run r26, signoff slack
   * - CLK insertion delay at slow
     - 4.89 ns
     - run r26, ``make insertion-delay``
   * - DRC
     - 14,047 markers
     - run r26, signoff drc
   * - LVS
     - 5,261 shorts
     - run r26, signoff lvs
   * - antennas
     - 195 nets over a ratio of 200
     - run r26, signoff antenna
   * - static IR drop
     - 0.75% on VDD, 1.67% on VSS
     - run r26, signoff ir
   * - power
     - 129.3 mW
     - run r26, signoff power
   * - cells
     - 102,770, buffers and ties aside; 22,006 scan flops
     - run r26, signoff size
   * - die
     - 4,130 x 4,162 um
     - run r26
   * - own checks
     - scan rules, scan flush, reset simulation, utilization and feed points pass; insertion
       delay, electromigration and I/O budget fail
     - run r26, ``make own-checks``
