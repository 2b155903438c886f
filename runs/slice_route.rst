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

Detailed route of the slice (P5)
--------------------------------

With the bank pins on M4 tracks the slice routed in 51 minutes with no DRC
marker, no antenna violation and no unrouted net (179,795 um of wire). With
extracted parasitics the worst setup path, ending at ``sec_sector[0]``, is
at -3.4 ps at SS, and hold is +28.4 ps at SS and +3.3 ps at FF, below the
10 ps margin that repair aimed for. The finished slice has 23,132 cells at
56.8% utilization, its supply nets pass the grid check, and its GDS was
streamed (the fakeram macros are empty cells, since the kit has no layout
for them). Its views were written from the routed slice, one corner a
session. No repair was made after detailed routing.

Top global route (P6)
---------------------

The top's stock clock tree added 583 delay buffers and about 3 ns of
latency with the slices as sinks, so the slices got their own buffered
branch from the clock mux, delayed to the registers' mean arrival (slices
800.7 to 817.1 ps against 826.7 ps at SS). The plan's trunk is not built.
Global routing then took 40 minutes to clear its overflow, because
placement had put buffers in the 10 um channels between slices and those
nets detour through the north strip. It ended at -1,140 ps setup and
-237 ps hold at FF, repair after it could not be routed again (GRT-0228,
GRT-0229, GRT-0183), and detailed routing was not started. The reset path
(-321 ps at the tree) looks like a constraint fault: its set_max_delay is
measured from an input delay that carries the clock's latency. The fix
needs the channels kept free of cells or a horizontal route over the
slices, and is the next work.
