r22: corner-turn macros beside bank row 3 (dropped)
===================================================

The overflow left by r19 lay around the corner-turn macros, which stood at the west edge of the
west strip in front of the LD pads and the middle gap's mouth. r22 placed the pair beside bank
row 3, 40 um from the bank column, on the flow of r21, and was stopped at global routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - r21
     - r22
   * - placed, WNS / TNS (ns)
     - -0.51 / -7.3
     - -2.61 / -665
   * - clock tree, WNS / TNS / hold (ns)
     - -0.31 / -3.3 / +0.10
     - -2.23 / -504 / +0.10

The worst path of r22 runs inside the group sequencer from ``job_group[3]`` to ``job_refused``
through eleven wire buffers, 2.61 ns short: global placement spread the sequencer differently
once the west strip's shape changed. The floor plan and the checks of r22 passed, but the
change was dropped. With the non-default rules taken off and Metal2 and Metal3 adjusted to 0.25
and 0.2, the macros at their old place route without overflow (r21).
