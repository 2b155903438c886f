Bench runs outside the regression
=================================

These runs answer questions about the ports and the rate that the eleven
regression runs do not. They were made at commit e089c32 on RTL that is
unchanged since the freeze, with Verilator 5.046, from copies of the
bench that are not kept in the repository. Each copy is described closely
enough to be made again.

L1: rate at long decoder latencies
----------------------------------

The plan put the latency at which seven slots stop covering the rate at
776 cycles, from the average slot hold, and a copy of ``single600`` at a
setting of 760 had measured 129.00 on one sequence. We ran the
single-sector workload over many random sequences to find where the rate
starts to slip.

The copy of ``tb/prx_tb.sv`` differs from the kept one in four places:

* ``test_single600`` takes its latency setting from ``+latency=N``
  (default 600), with the minimum and maximum equal
* ``keep_busy`` issues 600 sectors in place of 160
* ``WARM_SECTORS`` is 60 and ``MEASURED_SECTORS`` 480
* the watchdog's cycle limit is 200,000 in place of 60,000

The reads are single sectors of sectors 1 to 3, drawn at random, with the
pages round-robin over the four slices and up to eight sectors outstanding
on each slice. Each seed (``+seed=N``) gives another sequence. The three
kit cells behind the clock gate and clock mux wrappers were given
behavioural models for this build. The sequencer model hands a codeword to
its decoder at the setting. A probe run at setting 600 took 1,093 of 1,800
headers exactly 602 cycles after their commands and none earlier, and the
rest waited for their port.

Every run that failed did so only on the bench's own rate check
(``single_sector_cycles ... is above 129.0``), and all 600 sectors of
every run were checked against the reference model.

=======  ===========  =========  ===================  ======  ======
setting  to header    sequences  above 129.0          worst   mean
=======  ===========  =========  ===================  ======  ======
600      602          200        0                    129.00  129.00
650      652          200        0                    129.00  129.00
700      702          200        0                    129.00  129.00
720      722          400        0                    129.00  129.00
730      732          400        0                    129.00  129.00
732      734          200        0                    129.00  129.00
734      736          400        0                    129.00  129.00
736      738          400        0                    129.00  129.00
737      739          400        0                    129.00  129.00
738      740          200        3                    129.01  129.00
740      742          200        35                   129.05  129.01
750      752          200        107                  129.50  129.24
760      762          200        126                  129.93  129.54
776      778          200        138                  130.58  130.04
=======  ===========  =========  ===================  ======  ======

Lines from two runs at setting 760::

    prx_tb: test single600, seed 68, clock period 0.8333 ns
    prx_tb: sectors by slice in the window 120 120 120 120
    FIGURE single_sector_cycles 129.93
    BENCH FAIL at 60095.955 ns (cycle 72057): single_sector_cycles 129.93 is above 129.0

    prx_tb: test single600, seed 1, clock period 0.8333 ns
    FIGURE single_sector_cycles 129.00

So the 776-cycle figure is only where the average reaches seven slots.
Sectors 1, 2 and 3 hold their slots for different times, and some orders
of sectors use more slot-cycles than the average, so the rate slips well
before it. The plan ("Slots and entries") and review row C4 now give 739
cycles as the longest latency at which every sequence measured 129.00.
No change to the design was made: the requirements fix seven slots and
name no decoder latency, and the 600-cycle target is met.

Not done: we did not trace which slice delivers late in a failing
sequence, and settings between the rows above were not run.

L2: drop counter and earliest return
------------------------------------

A directed bench around ``prx_top`` (not kept) checked two figures of the
interface note.

* Drop count against a readback. After a reset, a codeword with slot field
  7 was sent on decoder 0, and a readback of register 2 was taken
  ``d`` cycles after its header, for ``d`` = 0 to 6, each after its own
  reset. The count read 0 for ``d`` = 0 to 2 and 1 for ``d`` = 3 to 6.
  This matches the RTL: the drop is flagged when the header leaves the
  skid buffer, passes the slice's output flop and the top's repeater
  stage, and reaches the counter four edges after the header, while the
  readback value is loaded two edges after the packet is taken.
* Earliest return. A read of one sector was sent, and decoder 0 put each
  codeword's header on the port in the cycle after its command was taken.
  The codeword was accepted (drop count 0) and the sector left with no
  seed or framing error::

      PROBE command 105 taken at edge 1279
      PROBE header of 105 driven at edge 1279, taken at the next
      PROBE sector tid 5 tuser 00000100 at cycle 1985
      PROBE early return: dropped count 0

Only the first codeword of a read returned at the earliest cycle here. The
later two waited for the port.
