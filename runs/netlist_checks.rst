Netlist checks: reset, scan and BIST map
========================================

``scripts/netlist_sim.sh`` writes the netlists of both placed levels
(``3_2_place.odb``, scan stitched), and simulates the top with the four
slices in Icarus, four-state, with the kit's cell models (specify blocks
removed, LVT and SLVT copies made at run time). It runs in about five and a
half minutes.

* Four-state reset: every flop starts unknown, ``rst_n`` is held low for 16
  cycles, and 20 cycles after release every control output must be known
  and idle.
* Scan flush: each of the 40 chains is filled with unknowns and then with a
  64-bit pattern. The first known bit at ``scan_out`` gives the chain's
  length, and the pattern must come out whole, as sent or inverted.

From ``build/netsim/sim.log`` at commit ``5ca1d7d``::

    reset: req_ready 1 cmd_valid 0 dec_ready 1111 host_tvalid 0 host_tlast 0
    chain 0 length 705
    ...
    chain 39 length 975
    NETLIST PASS

The measured lengths equal the stitched ones in ``reports/scan_chains.txt``
(slice 705 or 706, top 974 or 975). Each check was seen to fail on a bad
database: ``tests/cases/netlist_unknown_ready.tcl`` leaves the data input
of the ``req_ready`` register floating (``FAIL reset: a control output is
unknown after reset``), and ``tests/cases/netlist_cut_chain.tcl`` leaves the
scan input of the first flop of slice chain 3 floating (``FAIL chain 3:
length -1`` and the same for chains 11, 19 and 27, the other copies).

``scripts/bist_map.tcl`` traces each macro's chip enable back to the BIST
controller that drives it (``reports/bist_map.txt``). Slice: banks 0 to 7
on ``u_mbist``. Top: both context macros and both merge macros on
``u_mbist``, and each slice on its own controller. The case
``tests/cases/bist_map_cut_enable.tcl`` cuts bank 0's enable and the map
fails.

These run on the placed netlists, so hold buffers and the clock tree are
not in them yet.
