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

Release 1.0 has not been built: no full sign-off run has completed on a layout of the present
RTL. Until one has, the figures of the last runs, each with its run and commit, are in the
README's table of targets and results, and every open item is in signoff/pending. When the
release run completes, this section gives its commit, its verdict and the figures of that run
alone.
