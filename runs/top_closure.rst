Top closure (P14 to P20)
========================

The top's first whole sign-off (P13) left lvs, drc, structure, rtl, slack,
electrical, clocks and ir failing, and routing, levels, goals and record
unseen. These runs took each failure in turn on the finished P13 top,
before the top was built again with the fixes.

Corrected GDS and the remaining checks (P14)
--------------------------------------------

The top's GDS was streamed again with the fixed ``flow/stream_gds.py``,
which moves both mirrored slices back to their DEF outline::

    block prx_slice at 316.008 6.480 um moved by 132.192 um to its DEF outline
    block prx_slice at 458.568 6.480 um moved by 132.192 um to its DEF outline

``signoff run signoff/prx_top.toml --only lvs,drc,routing,antenna,levels,goals,record``
then gave::

    lvs      7 of 8 items passed (only the stale pending row failed)
    drc      3 of 4 items passed (only the stale pending row failed)
             note: the deck ran on 318 of the die's 1586 windows
    routing  error rules: openroad exited with -9
    levels   prx_slice: build/signoff/prx_slice/report.json says OPEN

Both GDS checks pass, and their pending rows are gone. The routing check's
rule pass was stopped by the kernel for lack of memory, because two
trial drop analyses, an ECO trial and the slice's detailed route ran beside
it. It has to run again. goals and record report no figure in a partial
run, and record needs a whole run with ``--record``.

The 18 constant outputs are now listed under ``[[allow]]`` with their
reasons (the column's low eight bits and the reserved bits of
``cmd_data``, and ``host_tkeep[7:0]``, which is all ones on every beat),
and structure passes.

RTL comparison
--------------

The rtl check reported 446 registers, six outputs and 144 macro inputs as
different from the RTL, while equiv and gatesim passed. Its ``points.txt``
named two points without a bit index::

    differs registers u_span_calc.fetch_slice[0]
    differs registers u_span_calc.u_context_a.expect_q
    only in the RTL: u_span_calc.fetch_slice[1][0] ...

Synthesis had inferred the four 2-bit stage registers of ``fetch_slice``
as a memory and widened it into one 8-bit word (the synthesis log reads
``Widening base width of memory u_span_calc.fetch_slice in module prx_top
by factor 4``). The check took the eight flops of that word for a recoded
2-bit register, which can never match, and that rejected its pairing of
merged and copied registers for the whole design. Every other point
differed only through registers left without a partner (the copies of the
codeword index in ``cmd_data``, the BIST shift registers that Yosys merges
across the SRAM wrappers, and the macro inputs behind them).

The top's settings now list the array under ``flop_memories``, which
``flow/synth.tcl`` maps to flops before generic synthesis. On a database
made from the new synthesized netlist, without layout::

    PASS  rtl   7 of 7 items passed, 158 s
          note: not a full proof: 2 of 25561 compare points rest on 20000 random cycles

The slice's synthesized netlist is byte-identical with the change (md5
``d325080f...`` before and after). The rtl check has not yet run on a
routed top with this netlist.

Static drop (P15)
-----------------

The drop of P13 was 6.64% on VDD and 7.33% on VSS against 2%, worst near
the middle of slices 0 and 1. Sign-off reads 0.401 ohm a square on M7, M8
and M9 alike, so 1.6 um M8 and M9 straps every 21.6 um (7% of each layer
for each net) spread a bump's 14 mA with about 6 ohm over 25 um. M8 allows
straps up to 2.0 um, and a strap of 1.805 um or more needs two cuts at
every via.

The trials rebuilt the whole grid with the flow's own PDN script on a copy
of the finished P13 top (supply wires and pins removed first), generated
the bump sources from it, and ran ``signoff run --only ir`` on each copy.
The first trial repeated the committed grid and gave exactly P13's
figures, so the method itself adds nothing:

===============================================  ========  ========
grid                                             VDD       VSS
===============================================  ========  ========
P13 grid, rebuilt                                6.64%     7.33%
M8, M9 1.8 um every 6.0 um                       2.42%     2.12%
and M7 over the slices every 5.4 um              2.14%     2.00%
and M7 over the slices every 2.7 um              1.92%     1.81%
===============================================  ========  ========

The last row is now the top's grid in ``flow/pdn_prx_top.tcl``, with 240
source points a rail. M7 stays at 0.544 um, its widest allowed width. The
figures rest on the P13 placement and power (288 mW at TT) and on the
fakeram macros' estimated power, so they are estimates until the rebuilt
top's own run. The margin under 2% is small, and the slice's own drop
(1% at most) adds to it.

Slices' clock offset in the ECO
-------------------------------

Flat timing of P13 put the registers of slices 0 and 3 34 and 47 ps after
the top's own mean at SS. The tree had balanced them within 10 ps on
placement parasitics, where the top's registers read a mean of 743.8 ps.
Extracted, that mean was 662.3 ps. The ECO stage now adds delay buffers
at the register tree's root and on early slice branches, counted from the
extracted offsets at 22 ps a buffer. Run on the P13 routed database up to
its placement step::

    u_slice0     33.5 ps from the registers' mean (SS, extracted), 0 branch delays, expected  -10.5 ps
    u_slice1     13.2 ps from the registers' mean (SS, extracted), 1 branch delays, expected   -8.8 ps
    u_slice2     12.6 ps from the registers' mean (SS, extracted), 1 branch delays, expected   -9.4 ps
    u_slice3     41.2 ps from the registers' mean (SS, extracted), 0 branch delays, expected   -2.8 ps
    register tree root delays    2 (registers' mean 662.3 ps at SS, extracted)

After the buffers the registers' mean read 703.9 ps, and the slices' pins
plus insertion 694.9, 695.8, 695.3 and 702.6 ps. The same trial's repair
reached +0.1 ps of setup and +10.0 ps of hold at FF on its own estimates
for the changed nets. Its detailed route was stopped by the kernel for
lack of memory and did not finish, so no routed figure came from it. The
trial also showed that the ECO's port registers left out the scan ports,
whose chains' first and last flops sign-off counts. ``rq_tag[1]``, the
earliest port register of P13, heads chain 39. They are now included.

Top rebuilt with the fixes (P20)
--------------------------------

The top was built again from synthesis with the scripts of commit
8f88fdf (``flop_memories``, the dense grid, the ECO's slice clock balance)
in a clean build folder. It reads the views of the P8 slice, which it was
started against before the slice's rebuild (P17 to P19) had finished. The
rebuilt slice's LEF is byte-identical to P8's, but its timing views differ,
so the top must be built once more on them. Stage figures::

    synthesis        25,135 cells, 7,796 flops
    clock tree       registers  mean  778.4 ps (SS), u_slice0 .. u_slice3  778.7 to 785.3 ps
    global route     setup -15.7 ps, hold FF +10.0 ps after repair, overflow 0 (34.5 min)
    detailed route   0 markers, 0 unrouted, 0 antennas (101 min)
    extracted        setup -64.8 ps (TNS -4,515 ps), hold SS +12.4 ps, FF -3.5 ps

``signoff run --only rtl,structure,equiv,grid,ir`` on the routed database
(a configuration of its own that points at ``5_2_route.odb``)::

    PASS  rtl      7 of 7 items passed
          note: not a full proof: 2 of 25561 compare points rest on 20000 random cycles (rec_data[94], rec_data[95])
    PASS  structure, equiv, grid
    PASS  ir       2 of 2 items passed (VDD 1.95%, 13.6 mV; VSS 1.81%)

So the RTL comparison and the static drop are closed on the routed top,
the drop with about 0.05 points to spare. The ECO stage on this database
repaired 78 slew nets first (20% margin), setup to -3.0 ps and hold on
266 endpoints by its own estimates, and its incremental detailed route was
still in its first passes when this record was written. Neither the
finished top nor flat timing has been judged yet, so the top's slack,
slew, port skew, drc, lvs and routing figures still come from P13.
