First whole sign-off of the slice (P7)
======================================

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

The finished slice that the top reads is still the one of run P5. The ECO
database is not yet finished, filled and signed off, so the misses above
stay in ``signoff/pending`` with the figures of this run.
