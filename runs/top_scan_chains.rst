Top scan chains over 1,000 flops
================================

Run P2 placed the top with one repeater stage on every slice bus, as first
planned. The own floorplan check failed on chain length alone: the eight
top chains held 1,047 or 1,048 flops each (the log of that run was not
kept).

The top had 8,380 scanned flops, more than eight chains of 1,000 can hold.
The sector buses' stages alone were 4 x 145 flops. These buses run from the
slices' north edges to the merge at the die's centre, under 250 um, and the
slice already drives them from flops and takes ``sec_ready`` into a flop, so
their top stage bought no timing that the budget needs.

Fix: the sector buses go straight from the slices to the merge's input
skids, and the merge's ready window follows the shorter latency (three
cycles instead of four). A one-beat skid in place of two was also tried and
gave 130.00 cycles a sector in ``workload``, so the skid stays at two beats.

.. list-table::
   :header-rows: 1

   * - Run
     - Top flops
     - Longest chain
     - workload
     - Placed WNS (ps)
   * - P2
     - 8,380
     - 1,048
     - 129.00
     - -1.0
   * - P3
     - 7,796
     - 975
     - 129.00
     - -3.2

The margin to 1,000 is 25 flops a chain, so any later flop in the top must
be weighed against it.
