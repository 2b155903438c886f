Mutants at the top
==================

The first ``signoff run signoff/prx_top.toml --only mutants`` stopped before
drawing any mutant::

    error run: with no mutant on, run test=shapes of prx_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL at 41.283 ns (cycle 50): tag 0x86
    kind 2 sector 0 beat 0 word 0: got 0x0000000000000000, expected
    0x0000000000000070

The readback of the namespace formats came back zero, and later reads lost
their checks, so the format table was never written in that netlist. We
took sign-off's own Yosys script for the top, mapped its result with
``techmap`` instead of writing its JSON, and ran the same bench on it in the
same harness: every run passed. The difference lay in sign-off's netlist of
the five variable-index updates of multi-bit elements, which Yosys reads as
``$bwmux`` cells (format table, merge word address, completion queue, host
read queue). We rewrote each as a loop over the index with the same
function. A ``[[mutants.keep]]`` on the clock-gate wrapper, tried first, did
not change the result and was taken out.

The draw then caught 24 of 30. Two survivors had a test to gain:

* a live-tag bit set for the wrong row of the live vector: the ``bist`` run
  now reads one tag of every row before BIST, so a bit that is never freed
  holds the BIST start and the run stops;
* ``test_mode`` held at 0 inside the clock mux: the ``reset`` run now resets
  the block in test mode with ``clk`` still running and checks that the
  ready rises seven ``test_clk`` edges after release.

Each new check failed on a hand-made copy of the mutant before it was used.

.. list-table::
   :header-rows: 1

   * - Commit
     - All modules
     - Control logic
   * - ``ef76df5``
     - error (bench fails with no mutant)
     - not run
   * - ``26946d0``
     - 26 of 30 (87%)
     - passed

Survivors still standing, which no run catches yet:

* ``prx_bank_buffer.sv:81``, a bank read enabled while the read is not
  granted. It reloads a read-data register after its data was taken, so no
  port sees it.
* ``prx_realigner.sv:70``, the low lane's position select inverted for the
  error bits. The high lane reads the same positions, so the sector status
  does not change.
* ``prx_tracker.sv:236``, the waiting state inverted in the fill-done
  condition. A fill never ends in a slot that is still waiting, so the
  branch is not reached.
* ``prx_ingress.sv:95``, the codeword compare of the skid buffer's second
  entry inverted. It needs a stray header to arrive while the skid buffer
  is backed up, which the decoder rate never causes in the bench.

At the slice (``signoff run signoff/prx_slice.toml``, commit after
``26946d0`` with the merge's macro model named), the bench passes through
all four copies and both draws pass. Its survivors:

* ``prx_bank_buffer.sv:81`` in three forms (a read enable held at 1), as at
  the top.
* ``prx_mbist.sv:52``, one address bit inverted in the end-of-element test.
* ``prx_slice.sv:63``, the reset value of one ``bist_fail`` bit inverted.
  The top reads the fail bits only after a BIST run, so no port sees it.
* ``prx_realigner.sv:361``, the PI-check condition of the code error
  register inverted.
