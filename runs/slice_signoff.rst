Slice sign-off (P7 to P40)
==========================

``signoff run signoff/prx_slice.toml`` ran on the routed, filled slice of
run P5 (``build/prx_slice/6_final.odb`` and its GDS), in every mode at SS,
TT and FF, with the workload's activity for power. It took 6 minutes 14
seconds on this machine. The verdict was::

    SIGNOFF FAIL prx_slice (not signed off): 23 passed; failed: structure,
    slack, clocks, electrical, record; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

Every other check passed, among them drc (on 40 of the 196 windows that
the command draws), lvs, routing, grid, ir, power (59.0 mW), equiv, rtl,
crossings, gatesim, coverage, mutants, constrained, sdc and exceptions.

The failing items, in the tool's own words:

* ``unread_input: 12 unread inputs not listed under [[allow]]``:
  ``dec_tag[15:14]`` and ``iss_data[63:54]``.
* ``setup/func/SS: -0.003398 ns``, ``u_tracker.out_q[1]`` to
  ``sec_sector[0]``, one endpoint, the same in mbist.
* ``hold/shift/SS: -0.043383 ns``, ``scan_en`` to
  ``u_tracker.descriptor[1235]/SE``, 35 endpoints (33 at TT and FF).
* ``slew/func/FF: 13 pins over; worst _27420_/A2 0.3264 ns (at most
  0.32)``, the same in every mode.
* ``port_skew/func/SS/clk: 0.057668 ns (at most 0.041665)``, with
  ``u_ingress.g_skid[1].entry_q[17]`` at 236.2 ps against a mean of 293.9 ps,
  268 of 512 port registers over at SS and 23 at TT.
* ``record``: no row in ``runs/signoff.csv`` yet.

Diagnosis
---------

* The unread bits are the tag's slice field, which the top has already used
  to pick the decoder port, and the reserved top bits of the issue port.
  They now stand under ``[[allow]]`` in the slice's configuration with
  that reason.
* The shift-mode hold misses are on ``scan_en``. The flow repairs hold with
  the func constraints and ``scan_en`` released from its case analysis, but
  in func ``scan_en`` has no input delay, so its own paths were never seen
  by the repair.
* The port registers of the decoder interface (the ingress skid) sit on an
  ungated branch of the tree, about 50 ps ahead of the mean, which the
  gated realigner and tracker flops pull late.
* The setup miss and the slew misses are small and local.

Fix
---

A new flow stage, ``flow/eco.tcl`` (``make eco-slice``), works on the routed
database with its extracted parasitics. It splits early port registers off
their leaf nets onto delay buffers of their own until they lie within 20 ps
of the mean, repairs slew, setup at SS and hold at SS and FF with
``scan_en`` held to its shift budget's minimum, places only new and resized
cells, and routes again the nets of every changed cell and of the cells
beside them. Its first try stopped in detailed routing with::

    [ERROR DRT-1231] Pin u_tracker.descriptor\[1433\]$_DFF_P_/D does not have access point

on a net that the ECO had not touched, next to a new hold buffer. The
second version keeps one site clear on each side of every new cell and
reroutes the neighbours' nets as well. Before the router ran, the repair
itself reported::

    Found 1 endpoints with setup violations.        -3.398 ps -> +3.265 ps
    Found 298 endpoints with hold violations.       -40.3 ps -> +10.0 ps, 269 buffers

Result (P8)
-----------

The second version routed in 48 minutes to no marker (7,879 after the
router's first pass, 0 after its fourth). From ``reports/eco.txt``::

    setup wns SS (ps)                  -3.4        3.3
    hold wns FF (ps)                    3.3       10.0
    port registers               349, worst 24.1 ps from the mean 295.7 ps (SS)
    clock delay cells            73
    hold cells                   269
    rerouted nets                5815

The slice was then filled, streamed and its views written from this
database, and the whole sign-off ran again (``--record``, so that
``runs/signoff.csv`` holds its figures)::

    FAIL  electrical   13 of 19 items passed
            fail slew/func/SS: 34 pins over; worst u_tracker.descriptor[1181]$_DFF_P_/SE 0.326 ns (at most 0.32)
            fail slew/func/FF: 23 pins over; worst _27423_/A2 0.3306 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Item
     - P7 (routed)
     - P8 (ECO)
   * - setup, every mode, SS
     - -3.4 ps
     - +2.3 ps
   * - hold, every mode and corner
     - -43.4 ps (shift, SS)
     - +0.4 ps
   * - port registers from the mean, SS
     - 57.7 ps (limit 41.7)
     - passes
   * - slew over Liberty's limit
     - 13 pins at FF
     - 34 at SS, 23 at FF
   * - unread inputs
     - 12 not listed
     - listed, passes
   * - power, workload
     - 59.0 mW
     - 59.0 mW

The new slew misses are on ``scan_en``'s SE pins, which the ECO's hold
buffers slowed after its slew repair had run. The ECO stage now repairs
slew a second time after hold. That version has not run yet, so the slew
miss stays in ``signoff/pending``. The hold margin of +0.4 ps leaves
nothing for flat timing, where hold inside a block reads a few ps worse
than alone, and flat timing has not run, because the top has no routed
netlist yet.

Slice rebuilt from the committed scripts (P17, P18)
---------------------------------------------------

The P8 slice had been routed before the global-route and ECO scripts took
their present form (parasitics estimated before the SDC is read, slew
repaired again after hold), so it was built again from synthesis in a
clean build folder with the scripts of commit 12bb0fb. The ECO stage now
also counts the scan chains' first and last flops as port registers and
repairs slew with a 20% margin. Routed, the slice read +4.2 ps of setup and
+2.8 ps of hold at FF with extracted parasitics, and its ECO report gave::

    port registers               354, worst 25.6 ps from the mean 299.2 ps (SS)
    clock delay cells            87
    slew and capacitance cells   8
    hold cells                   300
    rerouted nets                6240

Its whole sign-off (P17) passed every check but one::

    FAIL  clocks   12 of 15 items passed
          fail slew/func/TT: 64.739 ps (at most 60), u_ingress.fifo_entries[348]$_DFF_P_/CLK; 8 of 5647 pins over

Setup was +4.0 ps and hold +1.0 ps in every mode, the data slew misses of
P8 were gone, and power read 59.1 mW. The eight clock pins over the kit's
60 ps at TT hang on the ECO's ``BUFx4f`` port-register buffers, which
drive whole groups of registers split off a leaf net. The ECO now uses the
tree's own ``BUFx12`` there, and estimates every net from placement before
its second slew repair, since the nets that its repairs made had reached
that repair without any parasitics (EST-0027). The ECO stage was run again
on the same routed database (P18), and its whole sign-off gave the same
single miss::

    FAIL  clocks   12 of 15 items passed
          fail slew/func/TT: 65.032 ps (at most 60), u_ingress.fifo_entries[348]$_DFF_P_/CLK; 8 of 5647 pins over

The eight pins are not on the ECO's buffers. They are the far loads of one
leaf net of the tree behind the clock gate of FIFO entry 2
(``clknet_4_4__leaf_u_ingress.g_entry[2].entry_clk``, a ``BUFx12`` with
nine registers and a dummy load), where the wire sets the slew. In the
ECO's session the worst of them read 69.1 ps at SS, nearly its TT figure,
while every other leaf stays near 16 ps at TT. The ECO now splits each
register clock pin over 55 ps at SS onto a buffer at the slow pins'
centroid, which on this slice picks exactly those eight pins, ahead of its
timing repair. P18 otherwise gave +3.4 ps of setup and +3.7 ps of hold,
59.2 mW, and passed slew, DRC, LVS, routing and drop. The ECO ran a third
time with that step (P19).

The current ECO on the signed-off slice (P30)
---------------------------------------------

Since P19 the ECO script has gained the top's steps (repeater stages,
late launch registers, late gated branches, the placement estimate ahead
of the SPEF, and port registers found by their cells), and each of them
also runs at this level. To see what a fresh ``make signoff`` gives here,
the ECO of commit 465adaf ran on P19's routed database (``5_2_route.odb`` and its
SPEF, copied into a build folder of their own), and the slice was then
finished, streamed and given its views by its make targets.

With the ECO of commit 5e87214 the run stopped in the port registers'
clock step::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 663 EST-0104

Short runs of the ECO's first sections showed the cause. Two ingress
registers (``u_ingress.fifo_read_q[0]`` and ``[1]``) launch paths within
30 ps of failing and moved up the tree, and the first clock delay buffer
after that move stopped the run. With the bound at zero nothing moves, and
the run goes through, so the slice keeps a bound of zero (commit 465adaf).
Its stage figures against P19's:

=====================================  ========  ========
ECO stage (SS, on the stage's figures)  P19       P30
=====================================  ========  ========
port registers counted                  354       512
clock delay cells                       68        87
clock pins split off for slew           8         8
slew and capacitance cells              10        8
hold cells                              269       358
setup after the stage (ps)              -4.9      +4.2
hold at FF after the stage (ps)         -14.3     +10.0
=====================================  ========  ========

Sign-off's slack, clock and electrical checks on P30
(``signoff run signoff/prx_slice.toml --only slack,clocks,electrical``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
    figures: period_ns=0.8333 setup_slack_ns=0.010458 hold_slack_ns=0.007664

A whole run on P30 (``signoff run signoff/prx_slice.toml``, into a folder
of its own) then passed 24 checks, among them slack, clocks, electrical,
drc, lvs, routing, ir and power (59.3 mW, an estimate). Size, equiv and
gatesim stopped with an error, because the experiment's build folder held
no synthesized netlist::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/prx_slice/1_synth.v

and record failed on the figure that size gives. With P19's netlist (the
same synthesis, since P30 starts from P19's route) in that folder, a run
of those three checks alone passed 2, 6 and 22 items. P30 has therefore
passed every check of the slice, but in two runs, and no single whole run
has given it SIGNOFF PASS. The top still reads P19's views, so P19 stays
the slice's hand-off, and a fresh ``make signoff`` would build a slice like
P30 and a top on its views, which has not been run.

The decoder valid's hold across the levels (P33)
------------------------------------------------

Flat timing on P19 under the top (P29, P32) misses hold at FF on one
path in each slice, ``dec_valid`` into the skid buffer's write flag
(``u_ingress.skid_write_q``), by 0.8 to 1.4 ps in func and 2.8 ps in
shift, while the slice's own analysis of P19 reads +21.5 ps there. The
flat path takes the top's tree in front of the slice's clock pin at its
late derate for the flag and at its early derate for the input's
reference register, and at FF those two arrivals at ``u_slice1/clk`` lie
32.8 ps apart (289.0 and 256.2 ps on P29). The flag hangs on the slice's
ungated tree, its setup from the pin has 198.0 ps to spare, and the
setup-critical load of ``dec_valid`` is the skid buffer's clock gates
(+27.2 ps), whose hold has 157 ps.

Commit 3a376fa has the slice's ECO repair the hold of ``dec_valid`` with
the input 25 ps earlier than its budget, and only during that repair.
``make signoff`` then ran from a clean clone of that commit (P33). The
slice's routed database came out byte for byte like P19's, its ECO started
from the same figures as P30 and added 360 hold cells (P30: 358), and its
views have the same LEF as P19's and clock tree paths within 1 ps of
P19's. On its final database with its own SPEF::

    dec_valid to u_ingress.skid_write_q, hold FF    +36.1 ps (P19: +21.5)
    dec_valid to the skid gates' enable, setup SS   +31.9 ps (P19: +27.2)

The whole sign-off run on P33 (``signoff run signoff/prx_slice.toml
--record``, from the clean clone) gives::

    SIGNOFF PASS prx_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3967.5 ... power_mw=59.296 period_ns=0.8333 setup_slack_ns=0.006509 hold_slack_ns=0.007339

so P33 is the slice's hand-off from now on, the first one built by
``make signoff`` itself. Its slack rests on the fakeram macros'
typical-only views and is an estimate, and so is its power. The top's
RTL change after it (commit 5ae5325, ``top_closure.rst``) touches only
the top's merge, and the slice's synthesis from the changed tree gave the
same netlist, so its routed and ECO databases stood. Its finish and view
stages ran again in that restart, before this sign-off run started, and
their LEF is the same as P19's.

The slice's sign-off at later commits (P36 to P40)
--------------------------------------------------

In the two later ``make signoff`` runs (``top_closure.rst``) the slice's
finish and view stages ran again on P33's ECO database and gave the same
LEF and Liberty byte for byte. Its whole sign-off run at commit 06dca8a
(P36) and at commit d4f271e (P37) gives::

    SIGNOFF PASS prx_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the figures of P33 (setup +6.5 ps, hold +7.3 ps, power 59.3 mW). The
record check passes too, since every figure lies within its tolerance of
P33's in ``runs/signoff.csv``. The top's levels check on P37 reads the
slice's P37 run as a pass.

The runs at commit c9d103e (P38), e6c4c54 and 60a212f (P39) give the
same verdict and figures on the same database.

The ECO's new split of slow loads (``top_closure.rst``, P39) found 16
loads over 256 ps on one slice net (``net2597``) and stopped the clean
build's slice ECO with DRT-1231, so the split is kept to the top. With
it off, the clean build's slice ECO at commit e03133d (P40) gives LEF and
Liberty identical to P33's.
