r16: first global route, overflow over the banks
================================================

Global routing of the r14 clock tree database (RTL of c199573) did not converge.

The first attempt showed two faults before routing began. Each tie cell drove every constant pin
of its unit (``GRT-0002 Maximum degree: 22499`` for the scan enable, 6,145 pins on one tie cell in
the reassembly buffer), because the repair before the tree skips nets that case analysis holds
constant, and synthesis shares a tie cell within a module. The stage now gives each tie load its
own tie cell (13,329 cells) and buffers SCAN_EN and TEST with their case analysis lifted (4,065
buffers). The largest net then had 24 pins.

With the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the router was still in
extra iterations after 8 rounds; with 0.35, 0.25 and 0.1 it ran 36 rounds and then began to drop
the clock nets' non-default rules (``GRT-0273``), and was stopped. A run with one extra round and
congestion allowed gave the picture::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         1652191        522358           31.62%             2 / 11 / 27046
    Metal3         2441877        676783           27.72%             9 /  2 / 8080
    Metal4         2388007        378193           15.84%             1 / 16 / 31578
    Metal5         3017746        252756            8.38%             6 /  1 / 23601
    Total          9499821       1830090           19.26%            18 / 30 / 90305

Usage is 19%, so the overflow is local. Binned by 200 um, the first 20,000 overflow entries of the
congestion report lie over the east bank column and the spine (x 1.8 to 2.4 mm, y 0.6 to
2.8 mm), in cells of zero capacity: wires that cross the banks, where the macros block Metal2 to
Metal4 and the macro grid also blocked Metal5. By net, the largest groups are buffer nets, the
bank return bus (``bank_rd_data``) and the bank write data (``g_bank[].u_bank.din``). The placer
had put 5,058 cells into the 60 um spine rows, bank pin registers among them, so these buses ran
up and down from the spine and the strips to the channels across the banks.

Fix, for the next run: the spine has no rows (so nothing is placed there and no rail needs a
stripe, which replaces the fix of r12), the macro grid no longer blocks Metal5 over the macros,
and the tie and constant-net repairs move to global placement, with slew and fanout repaired again
after stitching. Detailed routing was not started.
