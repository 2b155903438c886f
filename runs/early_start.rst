Early start of a sector
=======================

The first slice read a sector only once all its slots were full. The
``single600`` run (single-sector reads of sectors 1 to 3, fixed decoder
latency of 600 cycles, all four slices busy) then printed::

    FIGURE single_sector_cycles 129.71
    BENCH FAIL ... single_sector_cycles 129.71 is above 129.0

The merge held ``sec_ready`` low about 45% of the time while three slices
filled their merge slots, which stretched every sector's read and kept its
three slots held longer. Seven slots at a fixed 600-cycle latency leave
about 4% of slot-cycles to spare if a sector waits for assembly (plan,
"Slots and entries"), and the stretch used it up.

Fix: a sector starts once its first two codewords are full, and each beat
is requested once its words are in full slots. An independent review of the
change found that a codeword lost inside an overlong one would leave a
started sector holding a merge slot forever, so the start also waits for
the third codeword's header (review row C1).

.. list-table::
   :header-rows: 1

   * - Start rule
     - single600
     - workload
   * - whole sector assembled
     - 129.71 (fail)
     - 129.00
   * - first two full, third header in
     - 129.00
     - 129.00

A copy of ``single600`` with the latency raised to 760 cycles also measured
129.00. That holds only for the one sequence that was run: run L1
(``bench_runs.rst``) found sequences that measure up to 129.93 at that
setting. The cycle model of the tracker was updated for the new rule.
