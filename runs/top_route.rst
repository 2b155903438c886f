Top clock tree and routing (P9 to P13)
======================================

Run P6 had left the top at global route with -1,140 ps of setup and
-237 ps of hold at FF. Four causes were read from its paths and layout,
and each got its own fix before the next run.

Clock trunk and slice channels (P9)
-----------------------------------

The tree builder's route from the clock mux crossed slice 0 and put its
repeaters in the channel between slices 0 and 1, and the top's registers
sat at a mean of 826.7 ps at SS. The slices' own branch started at the mux,
so it shared only the mux with the registers: balanced at SS, it was about
150 ps early at FF, because the registers' path was dominated by wire and
the slices' by cells. Hold repair then placed 6,003 buffers, most of them
on the sector buses into the merge.

``flow/cts.tcl`` now removes the tree builder's trunk and builds the
plan's: from the mux north along the west edge and east along the north
strip's south side to a split above the channel between slices 1 and 2,
with a ``BUFx12`` every 60 um. The slices' branches start at the split.
The channels lost their rows and got placement blockages in
``flow/floorplan_prx_top.tcl``. From the tree report::

    trunk 408.1 um, 7 buffers, split at 310.9 140.0 um
    registers  mean  753.1 ps (SS)      u_slice0 .. u_slice3  740.2 to 751.4 ps
    registers  mean  452.8 ps (FF)      u_slice0 .. u_slice3  458.7 to 464.8 ps

The delay buffers that balance registers and slices were first added by a
count estimated from 22 ps a buffer, which missed by 57 ps on the next
floorplan. They now go in one at a time, each followed by a fresh measure.

Budget reference register
-------------------------

``at_mean_arrival`` picks the register nearest the mean clock arrival when
the SDC is read. The global route, route report and ECO steps read the SDC
before any parasitics, so their reference register was chosen on arrivals
without wires, 824 ps against a true mean of 753 ps at SS, and every port
budget was 71 ps too tight there. Each step now estimates or reads
parasitics before it reads the SDC.

Merge macros (P10, P11)
-----------------------

With the channels fixed, global route took 62 minutes and ended with no
overflow but -1,613 ps of setup, because it had detoured nets by hundreds
of microns around the merge macros (``wdata_q[8]/QN`` drove 115 fF with a
1,370 ps slew). Both merge macros face their 1,050 pins into the channel
between them, which was 30 um wide, and the strip above them held the
256-bit host register in 8.1 um of rows. The channel went to 60 um and the
rows above and below the macros to 16.2 um, which made the die 255.7 um
tall (aspect 2.36). Global route (P10) then took 25 minutes, and setup was
-431 ps, on paths from the merge's reset flop through nets that placement
had left with slews of 900 ps, since the top's global route step did not
repair.

Detailed routing of that database (P11, gate overridden) stopped in 2.5
minutes::

    [ERROR DRT-0255] Maze Route cannot find path of net
    u_span_calc.u_context_b.macro_rdata\[13\] in worker of routeBox ...

The context and merge macros stood on row edges whose M4 pins missed the
M4 tracks, the fault that the slice's banks had shown in P4. The top's
floorplan now moves each macro row to the next row edge that puts its pins
on tracks, and the top's global route step repairs slew, setup and hold.

Macros on tracks, repair at global route (P12, P13)
---------------------------------------------------

With the macro pins on tracks, delay buffers added one at a time and the
top's global route step repairing after the first route, the clock tree
and global route gave::

    trunk 407.9 um, 7 buffers, split at 310.9 140.0 um
    registers  mean  743.8 ps (SS)      u_slice0 .. u_slice3  734.1 to 746.9 ps
    registers  mean  446.1 ps (FF)      u_slice0 .. u_slice3  453.3 to 462.0 ps
    hold repair cells        5340

    func constraints, global route parasitics, propagated clocks
                                 routed   repaired
    setup wns SS (ps)            -412.4      -15.8
    setup tns SS (ps)          -26882.5      -79.4
    hold wns FF (ps)               -6.1       -1.3
    overflow                          0          0
    repair cells             584

The incremental route after repair did not stop with GRT-0229 as in P6.
The run's flow used 0 ps for the scan ports outside shift. Early sign-off
refuses a budget of 0, and the scan paths into slice 3 had 91 ps of slack
there, so the committed constraints give them 50 ps.

Detailed routing of P12 (run P13) took 78 minutes. Its first pass alone took about
40 (14,530 markers), and the markers fell to 2,300, 1,324, 94, 16, 8, 2
and 0. From the route report, with extracted parasitics::

    router markers      0
    antenna violations  0 nets
    unrouted nets       0
    setup wns SS            -66.8 ps
    setup tns SS            -5491.7 ps
    hold wns SS             16.4 ps
    hold wns FF             -11.8 ps

Setup lost 51 ps from global route to extraction, and hold at FF 10 ps.
The top was then filled (34,977 cells, 54.1% utilization, both supply
nets connected) and streamed with the slice's GDS. The top's ECO stage
has not run on it.

First whole sign-off of the top (P13)
-------------------------------------

``signoff run signoff/prx_top.toml`` started on the finished top right
after the slice's own run had given SIGNOFF OPEN. Among the checks that
had finished when this record was written, lock, size, design, bench,
coverage, gatesim, mutants, equiv, placement, grid and crossings passed,
and these failed::

    fail constant_output: 18 constant outputs not listed under [[allow]]
    fail outputs: 6 of 376 outputs differ from the RTL: cmd_data[43], cmd_data[44] ...
    fail registers: 446 of 7926 registers' next states differ from the RTL
    fail gds/cells: 4 cells differ between the GDS and the database:
         u_slice2 (prx_slice) is not at its place in the GDS ...
    fail rule/ACTIVE.S.2A: 2540 of 'Min. horizontal spacing between ACTIVE ...'

The GDS fault is the stream script's. KLayout's DEF reader placed the two
mirrored slices as if their cell were empty, so each outline began one
slice width west of its DEF place and overlapped its neighbour, which is
also where the drc markers lie. ``flow/stream_gds.py`` now moves every
hardened block back to its DEF outline and prints the move; the top's GDS
then has slices 2 and 3 at 316.008 and 458.568 um, as the database does.
The lvs and drc checks have not run on that GDS yet. The RTL comparison
fails while equiv against the synthesized netlist and gatesim on both
netlists pass; its points have not been read yet.

The flat timing script ran in every mode at SS and FF on the final
netlists with each slice's SPEF on its instance (about two minutes a
run)::

    flat_timing func SS: setup wns -91.9 ps, hold wns -1.7 ps
    flat_timing func FF: hold wns -18.2 ps
    flat_timing shift FF: hold wns -20.1 ps
    u_slice0 .. u_slice3 registers against the top's own mean (SS):
         +33.9, +6.2, +5.6, +46.9 ps (limit 30 ps)

The slices 0 and 3, at the ends of the longest branches, lost their
balance between the placement estimate that the tree was built on
(within 10 ps) and the extracted wires. The four-state reset and the scan
shift through all 40 chains pass on both final netlists, and the BIST map
of both final netlists finds all 36 macros.
