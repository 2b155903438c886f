Trial synthesis
===============

The first synthesis of both levels ran with ``flow/synth.tcl`` (Yosys,
ABC mapped for delay against the SS Liberty, flops on scan-twin cells).
``TRACKER_ENTRIES`` was then set from the slice's count.

.. list-table::
   :header-rows: 1

   * - Level
     - TRACKER_ENTRIES
     - Cells
     - Flops
     - Estimate
   * - prx_slice
     - 16
     - 14,983
     - 4,685
     - 24,000 cells, 4,000 to 5,000 flops
   * - prx_slice
     - 32
     - 17,656
     - 5,647
     - 24,000 cells
   * - prx_top (own logic)
     - 32
     - 25,882
     - 8,380
     - 14,000 cells, about 5,500 flops

From ``reports/synth_stat.txt``::

    level            prx_slice
    cells            17656 (estimate 24,000)
    flops            5647 (estimate 4,000 to 5,000)
    srams            8

Thirty-two entries, the top of the accepted range, bring the slice nearest
the estimate. The slice is still about 6,000 cells under it, and we did not
pad it: the corrected estimate is 18,000 cells. The top is about 11,000
cells over its estimate. Most of that is the merge (about 15,000 cells),
whose buffering alone is about 4,000 data flops: one 256-bit word for each
macro and slice, a two-beat skid for each slice, two read spill registers
and the host register. Both counts are under the locked ceilings (48,000
and 28,000 cells).
