CUJAM-PRX runs
==============

Every run below was made with the project's own flow (``make``) on this
machine, at SS (0.63 V, 100 C) with the func constraints. Placement timing
uses placement parasitics and ideal clocks, and global-route timing the
router's estimated parasitics with propagated clocks. Hold is given at SS
and FF after repair. Area is the placed standard-cell area without taps and
macros. Sign-off rows give the command's own figures with extracted
parasitics; their slack rests on the fakeram macros' typical-only views
and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - 11e7fd9
     - prx_slice
     - placement
     - +33.7
     - 0
     - not run
     - not routed
     - not run
     - 3,383
   * - P2
     - 11e7fd9
     - prx_top
     - placement, chains over 1,000
     - -1.0
     - -1.0
     - not run
     - not routed
     - not run
     - 4,997
   * - P3
     - 16adbff
     - prx_top
     - placement
     - -3.2
     - -13.9
     - not run
     - not routed
     - not run
     - 4,786

   * - P4
     - 5ca1d7d
     - prx_slice
     - clock tree, global route (detailed route running)
     - -4.4
     - -5.2
     - SS +33.5, FF -1.2
     - 0
     - not run
     - not reported

   * - P5
     - after 34ef3fd
     - prx_slice
     - routed, filled, GDS
     - -3.4 (extracted)
     - -3.4
     - SS +28.4, FF +3.3
     - 0
     - 0
     - not reported
   * - P6
     - after 34ef3fd
     - prx_top
     - global route, stopped
     - -1140.3
     - -66,094
     - SS -250.4, FF -236.8
     - 0
     - not routed
     - not reported

   * - P7
     - 9e89f2f
     - prx_slice
     - whole sign-off of P5: FAIL (structure, slack, clocks, electrical, record)
     - -3.4 (sign-off)
     - -3.4
     - SS -43.4, FF -28.5 (shift)
     - 0
     - pass (40 windows)
     - 3,873
   * - P8
     - 1f8751b
     - prx_slice
     - ECO, filled, GDS, views; whole sign-off: FAIL on slew only
     - +2.3 (sign-off)
     - 0
     - +0.4 (sign-off, all modes)
     - 0
     - pass (40 windows)
     - 3,901
   * - P9
     - before 1f8751b
     - prx_top
     - global route (62 min), planned trunk, channels blocked
     - -1613.4
     - -409,974
     - SS -11.9, FF -40.8
     - 0
     - not routed
     - not reported
   * - P10
     - before 1f8751b
     - prx_top
     - global route (25 min), 60 um merge channel, no repair
     - -430.8
     - -45,939
     - SS -111.0, FF -153.2
     - 0
     - not routed
     - not reported
   * - P11
     - before 63cd202
     - prx_top
     - detailed route of P10, stopped (DRT-0255 at context macro pins)
     - not timed
     - not timed
     - not timed
     - 0
     - stopped
     - not reported
   * - P12
     - 63cd202
     - prx_top
     - global route with repair
     - -15.8
     - -79.4
     - SS +31.0, FF -1.3
     - 0
     - not routed
     - not reported
   * - P13
     - 63cd202
     - prx_top
     - routed (78 min), filled, GDS
     - -66.8 (extracted)
     - -5,492
     - SS +16.4, FF -11.8
     - 0
     - 0 router markers
     - 5,547
   * - P14
     - c6f5763
     - prx_top
     - P13 database, GDS streamed again; lvs, drc, structure
     - -66.8 (extracted)
     - -5,492
     - SS +16.4, FF -11.8
     - 0
     - lvs, drc pass (318 of 1,586 windows)
     - 5,547
   * - P15
     - 8f88fdf
     - prx_top
     - grid trials on P13, ir only
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 5,547
   * - P17
     - 12bb0fb
     - prx_slice
     - rebuilt to GDS and views, whole sign-off
     - +4.0 (sign-off)
     - 0
     - +1.0 (sign-off)
     - 0
     - pass (40 of 196 windows)
     - 3,952
   * - P18
     - eb9ec94
     - prx_slice
     - ECO again, whole sign-off
     - +3.4 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - pass
     - 3,955
   * - P19
     - d9ccb53
     - prx_slice
     - ECO again, whole sign-off, SIGNOFF PASS
     - +2.8 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - pass (40 of 196 windows)
     - 3,956
   * - P20
     - 8f88fdf
     - prx_top
     - rebuilt, routed (101 min); the ECO was lost when the session stopped
     - -64.8 (extracted)
     - -4,515
     - SS +12.4, FF -3.5
     - 0
     - 0 router markers
     - not measured
   * - P21
     - 03a5cd0
     - prx_top
     - rebuilt on the P19 views, ECO with a full reroute, GDS, whole sign-off
     - -11.3 (sign-off)
     - -191.8
     - FF -2.1 (sign-off)
     - 0
     - routing, lvs, drc pass (318 of 1,586 windows)
     - 5,524
   * - P22
     - 2ed0d0b
     - prx_top
     - ECO again on the P21 route, slice input drivers, GDS, sign-off slack and clocks only
     - -154.8 (sign-off)
     - -2,650
     - +0.6 (sign-off)
     - 0
     - 0 router markers
     - 5,689
   * - P23
     - d83cca6
     - prx_top
     - ECO again on the P21 route, placement estimate for changed nets, GDS, sign-off slack, clocks and electrical only
     - -37.3 (sign-off)
     - -1,052
     - +2.6 (sign-off)
     - 0
     - 0 router markers
     - 5,688
   * - P24
     - 86c14f7
     - prx_top
     - ECO on the P21 route with late port registers moved up, GDS, whole sign-off
     - -45.6 (sign-off)
     - -617
     - -0.6 (sign-off)
     - 0
     - 0 router markers
     - 5,689
   * - P25
     - f8027fe
     - prx_top
     - ECO on the P21 route with repeaters on wires over 60 um and the slices' margin, GDS; timed by OpenROAD on its own extraction, not given to sign-off
     - -170.3 (OpenROAD)
     - -10,074
     - not timed
     - 0
     - 0 router markers
     - 5,990
   * - P26
     - ffec9ad
     - prx_top
     - ECO on the P21 route with the slices' margin and the guarded register move, GDS; timed by OpenROAD on its own extraction and by flat timing
     - -48.7 (OpenROAD)
     - -334
     - -1.9 (flat, FF)
     - 0
     - 0 router markers
     - 5,747
   * - P27
     - 412ccf6
     - prx_top
     - ECO on the P21 route with the issue stage at its midpoint, late launches moved up and a resistance-aware reroute, GDS; timed by OpenROAD on its own extraction, flat timing and sign-off's slack, clock and electrical checks
     - -11.0 (OpenROAD, flat)
     - -77
     - -1.1 (flat, FF)
     - 0
     - 0 router markers
     - 5,769
   * - P28
     - acf1e59
     - prx_top
     - P27's ECO with the delay buffer above late gated branches taken out, GDS; whole sign-off run, flat timing and the own final checks
     - -16.5 (sign-off, flat)
     - -160
     - +9.7 (sign-off, FF); -3.2 (flat, FF)
     - 0
     - 0 router markers
     - 5,765
   * - P29
     - 5e87214
     - prx_top
     - ECO on the P21 route with the moved stage's slew repaired at 1.7 times the wire capacitance, launches within 30 ps moved up, GDS; whole sign-off run, flat timing and the own final checks
     - -20.6 (sign-off, flat)
     - -181
     - +9.7 (sign-off, FF); -2.8 (flat, FF)
     - 0
     - 0 router markers
     - 5,872
   * - P30
     - 465adaf
     - prx_slice
     - ECO of the current scripts on the P19 route, GDS and views; whole sign-off run without the synthesized netlist, then size, equiv and gatesim with it
     - +10.5 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - pass (40 of 196 windows)
     - 3,967
   * - P31
     - c5b8255
     - prx_top
     - ECO on the P21 route with launch registers read at their output pins, late port registers first and 16 moves an upper net, GDS; sign-off stopped after 19 checks
     - -34.9 (sign-off, flat)
     - -1,369
     - -1.5 (sign-off, FF)
     - 0
     - 0 router markers
     - 5,872
   * - P32
     - b59903f
     - prx_top
     - P31 with the timing ECO (threshold voltage swaps on the extracted ECO route), GDS; flat timing on P19's slice
     - +2.8 (flat)
     - 0
     - -1.4 (flat, FF)
     - 0
     - 0 router markers
     - 5,872
   * - P33
     - 3a376fa
     - prx_slice
     - ``make signoff`` from a clean clone: slice to GDS and views with dec_valid's hold repaired 25 ps further, whole sign-off run
     - +6.5 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - pass (40 of 196 windows)
     - 3,968
   * - P33
     - 3a376fa
     - prx_top
     - ``make signoff`` from a clean clone on P33's views: stopped at the global-route gate
     - -54.1 (global route)
     - -72
     - +10.0 (global route, FF)
     - 0
     - not routed
     - not kept
   * - P34
     - b59903f
     - prx_top
     - P32's top on P33's slice, GDS streamed again; whole sign-off run, flat timing and the own final checks
     - +5.1 (sign-off, flat)
     - 0
     - +5.5 (sign-off, FF); +5.5 (flat, FF)
     - 0
     - 0 router markers
     - 5,872
   * - P35
     - 5ae5325
     - prx_top
     - ``make signoff`` started again with the payload register's lane gates: top from synthesis through global route, stopped in detailed routing
     - -19.0 (global route)
     - -299
     - +10.0 (global route, FF)
     - 0
     - not routed
     - 4,768 (placed)
   * - P36
     - 6a5b5e7, 06dca8a
     - prx_slice
     - ``make signoff`` resumed in P35's folder: finish and views again (same LEF and Liberty), whole sign-off run SIGNOFF PASS, 28 checks
     - +6.5 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - pass
     - 3,968
   * - P36
     - 6a5b5e7, 06dca8a
     - prx_top
     - the same run: detailed route, ECO with the stage's raised resistance, timing ECO; sign-off stopped after 22 minutes on the FF hold miss
     - +0.6 (timing ECO, extracted)
     - 0
     - -8.7 (timing ECO, FF)
     - 0
     - 0 router markers
     - 5,846
   * - P37
     - d4f271e
     - prx_slice
     - P36's folder copied, ``make signoff`` again: whole sign-off run SIGNOFF PASS, 28 checks
     - +6.5 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - pass
     - 3,968
   * - P37
     - d4f271e
     - prx_top
     - the same run: timing ECO with hold swaps, finish, GDS; whole sign-off run (FAIL, 25 passed), flat timing and the own final checks
     - -2.2 (sign-off); -3.6 (flat)
     - -6.3 (sign-off)
     - +4.4 (sign-off, FF); +4.0 (flat, FF)
     - 0
     - pass
     - 5,846
   * - P38
     - a596afe, c9d103e
     - prx_slice
     - P37's folder copied: whole sign-off run SIGNOFF PASS, 28 checks
     - +6.5 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - pass
     - 3,968
   * - P38
     - a596afe, c9d103e
     - prx_top
     - the same copy: timing ECO with shared gate feeds, finish, GDS; whole sign-off run SIGNOFF OPEN (28 passed, slew open), flat timing and the own final checks pass
     - +4.7 (sign-off); +2.1 (flat)
     - 0
     - +4.4 (sign-off, FF); +3.8 (flat, FF)
     - 0
     - pass (318 of 1,586 windows)
     - 5,846
   * - P39
     - 507a6e3, e6c4c54, 60a212f
     - prx_slice
     - P38's folder copied (P33's slice): whole sign-off run SIGNOFF PASS, 28 checks, at both commits
     - +6.5 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - pass
     - 3,968
   * - P39
     - 507a6e3, e6c4c54, 60a212f
     - prx_top
     - the same copy: ECO with slow loads split off, timing ECO, finish, GDS; whole sign-off run (FAIL on the stale slew row, 28 passed), then SIGNOFF PASS with 29 checks at 60a212f; flat timing and the own final checks pass
     - +7.5 (sign-off); +5.3 (flat)
     - 0
     - +4.4 (sign-off, FF); +3.6 (flat, FF)
     - 0
     - pass (318 of 1,586 windows)
     - 5,847
   * - P40
     - 507a6e3, e03133d
     - both
     - ``make signoff`` from a clean clone: slice ECO stopped (DRT-1231) at 507a6e3; resumed at e03133d with P33's views; the top to GDS with P39's netlist and DEF byte for byte; slice SIGNOFF PASS (28), flat timing and final checks pass; top sign-off stopped
     - +7.7 (timing ECO)
     - 0 (timing ECO)
     - +4.4 (timing ECO, FF)
     - 0
     - 0 router markers
     - 5,847 (P39's DEF)
   * - P41
     - 1ed5e7c
     - both
     - ``make signoff`` in P40's folder at the final commit: the slice's finish and views again (same files), every other stage current; SIGNOFF PASS at both levels (28, 29 checks), flat timing and final checks pass; the design is signed off
     - +7.5 (top sign-off)
     - 0
     - +4.4 (top sign-off, FF)
     - 0
     - 0 router markers, drc pass
     - 5,847
   * - P42
     - 1ed5e7c
     - both
     - one uninterrupted ``make signoff`` from a clean clone in an empty folder, 5.6 hours: both levels to GDS with P41's netlists, DEFs and views byte for byte; SIGNOFF PASS at both levels (28, 29 checks), flat timing and final checks pass
     - +7.5 (top sign-off)
     - 0
     - +4.4 (top sign-off, FF)
     - 0
     - 0 router markers, drc pass
     - 5,847

Records:

* ``trial_synthesis.rst``: cell counts and the choice of 32 tracker entries.
* ``early_start.rst``: the rate miss of the single-sector run and the early
  start of a sector.
* ``bench_runs.rst``: the rate at long decoder latencies (L1), and the drop
  counter and earliest return at the ports (L2).
* ``top_scan_chains.rst``: the top's chains over 1,000 flops (P2) and the
  removal of the sector-bus repeaters (P3).
* ``placement.rst``: the placed slice and top (P1, P3).
* ``slice_route.rst``: the slice's clock tree and routes (P4, P5) and the
  top's global route (P6).
* ``mutants.rst``: the mutant draws at both levels.
* ``netlist_checks.rst``: four-state reset, scan flush and BIST map.
* ``slice_signoff.rst``: the slice's first whole sign-off (P7), its ECO
  stage (P8), its rebuild to SIGNOFF PASS (P17 to P19), the current ECO
  on its route (P30) and its build by ``make signoff`` with the decoder
  valid's hold repaired further (P33).
* ``top_route.rst``: the top's trunk, channels, merge macros and routing
  (P9 to P13).
* ``top_closure.rst``: the top's remaining checks on the corrected GDS,
  the RTL comparison, the static drop trials, the slices' clock offset,
  the top built on the signed-off slice and its later ECO runs (P14 to
  P16, P20 to P29), the timing ECO (P31, P32), P32's top on P33's slice
  (P34), the clean build's top (P33, P35), the top's route, ECO and
  timing ECOs with hold swaps and shared gate feeds (P36 to P38), the
  slow loads split off in the ECO (P39), the clean build (P40), its
  sign-off (P41) and the uninterrupted clean run (P42).
