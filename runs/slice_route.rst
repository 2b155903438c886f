Slice clock tree and global route
=================================

Run P4 took the slice from placement through the clock tree and global
routing, with the bank rows moved so that the banks' M4 pins fall on M4
tracks. Off the tracks the router could reach a bank pin only through a
via, and every pin of a bank then competed for one M5 track at its edge.

From ``reports/cts_timing.txt`` and ``reports/grt.txt``::

    func constraints, placement parasitics, propagated clocks
                                   tree   repaired
    setup wns SS (ps)            -123.0        0.7
    hold wns FF (ps)              -46.6        9.5
    hold repair cells        3362

    func constraints, global route parasitics, propagated clocks
                                 routed   repaired
    setup wns SS (ps)            -168.8       -4.4
    hold wns FF (ps)              -58.4       -1.2
    overflow                          0          0
    wire length              226103 um (first route)

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Overflow
   * - placement (P1, ideal clocks)
     - +33.7
     - not judged
     - not routed
   * - clock tree, repaired
     - +0.7
     - +9.5
     - not routed
   * - global route, repaired
     - -4.4
     - -1.2
     - 0

The clock tree costs about 120 ps of setup before repair, and hold repair
at SS and FF adds 3,362 buffers. We have not yet read which paths they sit
on. Global routing closes with no overflow and is within 5 ps of
the targets. Detailed routing was started on this database and had not
finished when this record was written, so DRC, extracted timing and the
GDS are not yet known.
