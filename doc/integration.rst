CUJAM-PRX integration notes
===========================

These notes are for the chip team that places ``prx_top`` in the
controller. The ports and their behaviour are in the interface note, and
the sizes and floorplan in the plan.

Clock
-----

* ``clk`` runs at 1.2 GHz and enters at the southwest corner of the block,
  just north of the 30 x 30 um PLL keep-out. ``test_clk`` (100 MHz) enters
  beside it and is selected by ``test_mode``.
* Inside the block the clock runs from the southwest corner north along
  the west edge and east along the north strip to a split above slices 1
  and 2, about 410 um, before it reaches any register or slice.
* Port budgets count from the mean clock arrival at the port registers.
  The neighbours' clock edge must lie within 30 ps of that arrival at every
  corner, so the chip's clock tree must be balanced to the block's
  insertion delay at ``clk``, which the block's timing views give.
* There are no asynchronous clock domains. ``rst_n`` must be asserted
  across any change of ``test_mode``, because the clock mux switches between
  unrelated clocks. The clock that ``test_mode`` does not select may keep
  running.

Reset
-----

* ``rst_n`` is low for at least 16 cycles of ``clk``. It is asserted
  asynchronously and released through the block's own synchronizer.
* The flash sequencer and the four decoders must discard every outstanding
  command and partial codeword while ``rst_n`` is low. The command tag has
  no room for a reset epoch, so a codeword commanded before reset and
  returned after it would be taken as data of a new read that reuses its
  tag and slot.

Port timing
-----------

============  =================  ===========================================
interface     budget             notes
============  =================  ===========================================
decoder       330 ps in and out  pins on the south edge under each slice
request       375 ps in and out  north edge, east half
host          415 ps in and out  north edge, centre
command       375 ps in and out  east edge
scan          2 ns in shift,     north edge, west half
              50 ps otherwise
============  =================  ===========================================

Every input is modelled as driven by a ``BUFx4_ASAP7_75t_R`` and every
output as loaded with 5 fF. Every ready is driven from or captured into a
flop.

Power
-----

The block is fed from a flip-chip bump array on M9 at a pitch of 50 um,
VDD and VSS alternating. M8 and M9 carry power only, and only they may
cross the PLL keep-out. The drop analysis assumes 12 by 5 bumps centred on
the die, each feeding the M9 straps of its net under a 16 um pad; the
points are in ``signoff/prx_top.sources.toml``, which
``scripts/bump_sources.tcl`` writes from the top's grid. A different bump
map needs that file written again.

Test
----

* Scan: 40 chains (``scan_in[i]`` to ``scan_out[i]``), chains 8k to 8k+7
  in slice ``k`` and chains 32 to 39 in the top, shifted on ``test_clk``
  with ``test_mode`` = 1 and ``scan_en`` = 1. The kit's scan flop has only
  an inverted output, so each flop passes its data on inverted. Chain
  lengths are in each level's ``reports/scan_chains.txt``.
* Memory BIST is started and read back by packets on the request stream
  (interface note, "BIST start and readback"). It needs no test pin.
