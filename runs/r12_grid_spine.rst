r12: power grid with a stripe pair on the spine
===============================================

The grid check of the CI flow failed on the sequencer change of d7fee62 (the retry rule of
model finding T8), which moved the synthesized area and with it the core width. OpenROAD's
grid check reported the Metal1 rails of the rows in the spine between the two bank columns as
unconnected::

    [WARNING PSM-0038] Unconnected shape on net VDD at (1829.280um, 3450.920um) - (1884.960um, 3451.360um), layer: Metal1.
    ...
    [ERROR PSM-0069] Check connectivity failed on VDD.

The spine rows are 56 um long and end at the bank halos on both sides, so they reach neither
the ring nor, at most core widths, a TopMetal1 stripe. VSS passed only because its stripe of the
pair happened to fall inside the spine.

Fix (flow/pdn.tcl): the script finds the two bank columns by name and shifts the upright
TopMetal1 stripes so that one VDD and VSS pair is centred on the spine (spine centre 1857.04 um,
stripe offset 86.84 um on this core). The TopMetal2 stripes are unchanged. With the retry rule
back in the RTL, `check_power_grid` passes on both nets of the new grid:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - stripes at a fixed 50 um offset
     - PSM-0069, spine rows open
     - connected
   * - one pair centred on the spine
     - connected
     - connected

The check was run in its floorplan mode, which joins shapes and not cells, as CI runs it.
