Placement of both levels
========================

Both levels were placed on their designed floorplans with scan flops and
clock gates in, 5% derates, 25 ps of setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Chains
   * - prx_slice (P1)
     - 132.2 x 131.5
     - 52.99% at the start, 53.9% placed
     - 18,139
     - +33.7
     - 0
     - 8 of 705 or 706
   * - prx_top (P3)
     - 602.2 x 239.5 (2.51:1)
     - 57.3% placed, slices as macros
     - 27,201
     - -3.2
     - -13.9
     - 8 of 974 or 975

The slice's worst path runs from ``dec_valid`` (390 ps budget) into the
ingress skid counter. The top's worst path is the ``rst_n`` input into the
synchronizer under its ``set_max_delay``, and the worst budgeted path runs
into a scan output. Both are within the target of -42 ps.

Pictures: ``prx_slice_place.png`` and ``prx_top_place.png`` (banks and
slices in blue, cells coloured by unit, blockages hatched red).

Not run yet: clock tree, hold repair, routing, extraction, sign-off timing.
The slice views that the top reads come from the placed slice with ideal
clocks, so the top's figures are estimates.
