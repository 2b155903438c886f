CUJAM-PRX plan
==============

CUJAM-PRX is the partial-page read extractor of a data-center SSD
controller. It takes read requests for whole 4,104-byte sectors, reads the
codewords that hold them through the flash sequencer, takes the decoded
codewords back from four LDPC decoders in any order, rebuilds each sector
across its codeword seams, checks its T10 protection information and sends
it to the host as one contiguous burst. It is built in ASAP7 for 1.2 GHz
(833.3 ps) and has two levels: four copies of the hardened slice
``prx_slice``, one per decoder, under the top ``prx_top``.

The ports, formats and ordering rules are in the interface note, which is
the part of the specification that verification reads. This note gives the
structure, the sizes and margins behind it, the floorplan and the clocking.

Data rate
---------

Each decoder serves four NAND channels of 8 bits at 4,800 MT/s, which is
16 bytes a cycle at 1.2 GHz, so a slice takes one 128-bit beat every cycle.
A sector is 257 slice beats and 129 host beats of 256 bits. With all four
slices busy the host port must send one sector every 129 cycles
(38.2 GB/s), and each slice must deliver one sector every 516 cycles.

Page and sector arithmetic
--------------------------

A codeword has 2,064 payload bytes, which is 258 words of 8 bytes.
Sector ``s`` starts at payload word ``513*s`` (4,104 / 8 = 513), so its
seams fall on word boundaries:

* sector 0 reads codeword 0 and words 0 to 254 of codeword 1,
* sector 1 reads words 255 to 257 of codeword 1, all of 2 and words 0 to
  251 of 3,
* sector 2 reads words 252 to 257 of 3, all of 4 and words 0 to 248 of 5,
* sector 3 reads words 249 to 257 of 5, all of 6 and words 0 to 245 of 7.

Four sectors use 2,052 of the page's 2,064 words, and the last 12 words
(96 bytes) of codeword 7 are unused. A read of sectors ``s`` to
``s+n-1`` commands codewords ``first(s)`` to ``last(s+n-1)`` once each, so
a four-sector read takes eight codewords and a single-sector read of
sector 1, 2 or 3 takes three.

Slice
-----

Bank buffer
~~~~~~~~~~~

The slice keeps codewords in eight ``fakeram_256x64`` banks interleaved by
word. Stream word ``w`` of slot ``k`` is in bank ``w mod 8`` at row
``33*k + w div 8``. A slot takes 33 rows (258 words need 32.25), and seven
slots fill rows 0 to 230 of 256. Two consecutive stream words always lie in
two banks, also across a seam, because the seam joins word 257 (bank 1) of
one slot to word 0 (bank 0) of the next. So a 128-bit beat is one write of
two banks on the ingress side and one read of two banks on the realigner
side.

Each bank has one port. The ingress needs two banks a cycle at full rate,
and the realigner two banks for each beat it reads. When both want a bank,
the ingress wins if its four-beat FIFO holds two beats or more, else the
realigner. The realigner needs one beat every two cycles on average at the
sustained rate, so it loses at most half its cycles, and the merge holds
whole sectors, so its pauses never reach the host.

Slots and entries
~~~~~~~~~~~~~~~~~

Seven slots hold seven codewords. Each slot keeps its expected tag,
codeword index and header seed, and its full, seed and framing results, and
counts its readers (two where consecutive sectors share the codeword). A
slot is released as soon as the last read of it by its last reader has been
sampled by the macro.

The sector tracker has ``TRACKER_ENTRIES`` entries, a package parameter
that is never overridden at instantiation. It is 32. The first synthesis
(project script, SS) gave 14,983 slice cells at 16 entries and 17,721 at
32, so 32 brings the slice nearest the 24,000 cells of the estimate. The
corrected estimate for the slice is 18,000 cells. An entry holds one sector from
its descriptor until its last beat has left the slice, and binds each of its
two or three codeword positions to a slot. We planned 16 entries, and 8 to
32 meet the rate, because a slice needs at most three sectors in assembly
to cover a decoder latency of 600 cycles at one sector every 516 cycles.
Decoder latency counts from the command's transfer to the header beat of
its codeword. The bench's sequencer model is given a latency setting, and
takes a header two cycles after it when its port is free, so ``single600``
(setting 600) returns most headers 602 cycles after their commands and
none earlier.

Slot count against the rate: a single-sector read of sector 1 to 3 needs
three slots, and a slice must finish one such sector every 516 cycles, so
seven slots give 7 x 516 = 3,612 slot-cycles a sector. At a fixed decoder
latency of 600 cycles the three codewords come back one after another on
the slice's port and are complete 600 + 3 x 144 = 1,032 cycles after their
commands. If the sector is read only once it is assembled, its slots are
held for about 1,035, 1,160 and 1,290 cycles as the read passes them, which
is 3,485 slot-cycles, 96% of what seven slots give. So slots are released
as each read passes them, and the next read's first codeword is commanded
as soon as a slot is free.

The merge also holds ``sec_ready`` low part of the time, which stretches the
read of each sector, and the ``single600`` run measured 129.71 cycles a
sector with the read waiting for assembly. So a sector starts once the
slots of its first two codewords are full and the header of its third has
been accepted, and each beat is requested once both of its words are in
full slots. A position that no slot message has bound counts as empty. A
slot turns full only after the marker behind its last payload beat has left
the ingress FIFO, which is after the last write has been sampled by the
macro, so a read never overtakes a write of the same slot. Reads follow the decoder, and the third
slot is held only for the part of the sector that it carries. This cannot
deadlock, because codewords are commanded in sector order: while the head
sector waits for its last codeword, the only slots it holds are its first
two, and no later sector holds any, so the last codeword always finds a free
slot. The argument needs at least three slots: with two, the cycle model
deadlocks with the head sector holding both while it waits for its third
header. Waiting for the third header keeps a codeword that never comes (lost
inside an overlong one, say) from holding a merge slot, which would stop the
other slices too. ``single600`` then measured 129.00.

The rate depends on the decoder latency. With the early start, a fixed
latency ``L`` holds the three slots for about 3,083 + 3 (L - 600)
slot-cycles on average, which reaches the 3,612 of seven slots at
L = 776. Near that point the rate depends on the order of the sectors,
because sectors 1, 2 and 3 hold their slots for different times. Copies of
``single600`` measured over 480 sectors gave 129.00 cycles a sector on
each of 400 random sequences at 739 cycles (setting 737), the longest
latency at which every sequence in these runs did so. At 762 cycles
(setting 760), 126 of 200 sequences measured above 129.00, up to 129.93
(bench run L1). A spread in latency costs slot-cycles as well, and the
workload run uses settings drawn from 200 to 600 cycles.

Realigner pipeline
~~~~~~~~~~~~~~~~~~

=====  ==========================================================
cycle  stage
=====  ==========================================================
1      read grant, word addresses into the wrapper's address flops
2      address flop through the test-mode input mux to the macro,
       which samples it
3      macro access (218 ps) into the read-data flop
4      8:1 bank select per 64-bit lane into the realigned-beat flop
5      guard CRC, checks and output skid
6      ``sec_*`` output flops
=====  ==========================================================

Read grant to the beat at the port takes six cycles, one under the limit of
seven. The guard CRC runs beside the data at 128 bits a cycle and adds no
stage. Read-data flops load only on cycles that follow a read, because the
macro's output is undefined otherwise. ``sec_ready`` is registered inside
the slice, so a beat may be sent two cycles after ``sec_ready`` was high,
and the realigner grants reads only while the output buffer has room for
every beat in flight.

Top
---

Request ingress and span calculator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 256-bit live vector in flops marks the tags in use. Each read's context
is stored at its tag's address in two ``fakeram_256x64`` macros (A holds
the page, first sector, count and copied format bits, B the reference tag
and the queue link). Each slice has a queue of contexts linked through B.
For the head read of each queue the calculator hands descriptors to the
slice while it has free entries and commands codewords in order whenever the
slice has a free slot. A codeword shared with the next sector is commanded
once, after the next sector's descriptor has been handed over. Only the
sector at the issue point can be partly issued, and every older sector is
fully issued and will drain, so issue cannot deadlock.

Merge
~~~~~

Two ``fakeram7_256x256`` macros hold three sector slots of 128 rows. Slot
``s`` row ``r`` is in macro ``r mod 2`` at address ``64*s + r div 2``, so a
slot uses 64 addresses in each macro and three slots use 192 of 256. A
sector leaves only when it is complete, as 128 reads that alternate between
the macros and then the PI beat.

Per sector the merge makes 128 writes and 128 reads, 256 accesses, and at
one sector every 129 cycles the two macros offer 258 access cycles. Reads
win the macro, and the writes take the other one. A slot is given to a new
sector as soon as the read of its old one has started, and row ``r`` of the
new sector is written only after the read has passed row ``r``. The slot's
tag, sector index, status and PI count as row 128, so the old burst keeps
its ``host_tid`` and ``host_tuser`` to its last beat.

The merge's ``sec_ready`` reaches a slice through one top flop stage and
the slice's input flop, and its beats come back from the slice's output
flops straight into the merge's input skid. Seen from the merge, a beat
arrives three cycles after the ready that allowed it, and each input's
two-beat skid is sized for that. A one-beat skid measured 130.00 cycles a
sector in the workload run, over the limit.

Clock, reset and test
---------------------

One clock runs the design. ``test_mode`` selects ``test_clk`` through a
clock mux behind a wrapper at the southwest corner. ``rst_n`` is asserted
asynchronously and released through a two-flop synchronizer. Every other
flop has a synchronous reset from a pipelined reset tree, and each slice
gets its ``rst_n`` from a top flop placed so that the slice's units leave
reset in the same cycle as the top's. A unit leaves reset no earlier than
the units that it sends to. ``req_ready`` and each ``dec_ready`` fall in
the first cycle in which any logic behind them is in reset and rise one
cycle after all of it has left.

The minimum reset length is 16 cycles of the clock that runs (``clk``, or
``test_clk`` in test mode). The synchronizer asserts with ``rst_n``, and
every tree stage follows it, so any ``rst_n`` pulse that covers one rising
edge already holds every flop in reset for at least three edges. Reset length
is therefore set by the neighbours: the flash sequencer and the decoders
must discard their outstanding commands and partial codewords while
``rst_n`` is low, and 16 cycles is the time that we give them. After
``rst_n`` rises the synchronizer releases on the second rising edge, every
unit leaves reset four edges later, and the readies rise on the edge after
that, seven edges after ``rst_n`` rises.

Clock gates are ``ICGx1`` cells behind a wrapper, with SE on ``scan_en``.
Full scan replaces every flop but the reset synchronizer's with its
``SDFH`` twin after the floorplan and stitches eight chains a level by
location after global placement. At about 4,500 flops in the slice and
5,500 in the top a chain holds under 700 flops, below the limit of 1,000.

Memory BIST
~~~~~~~~~~~

Five March C- controllers (one in each slice, one in the top) start
together and test all their macros in parallel through the test-mode input
muxes. Each macro has 256 words, and March C- takes 10 operations a word,
so a run takes 2,560 cycles plus a few cycles of pipeline, well under the
limit of 20,000. The comparators read the read-data flops, never the
macro's outputs.

Timing budgets
--------------

Targets: SS at 0.63 V and 100 C for setup and hold, FF for hold, 25 ps of
setup uncertainty and 8 ps of hold uncertainty, 5% derates on cells and
nets and 10% on the macros, whose views are typical only.

Port delays count from the mean clock arrival at the port registers, and
the chip's neighbours are timed against that same edge. The integration
rule is that the external clock edge at each interface lies within 30 ps of
the mean arrival at the port registers, at every corner.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is registered inside the slice, so each boundary path has
a flop at both ends, and we split the cycle between the levels.

* Decoder ports run from the top's pin through its port buffer and about
  20 um of wire to the slice. The top's budget is 330 ps in both
  directions (``dec<k>_ready`` included). We give the top's own part 60 ps
  on top of it, so the slice sees ``dec_*`` with 390 ps of input delay and
  must launch ``dec_ready`` with 390 ps of output delay. That leaves the slice
  833 - 25 - 390 = 418 ps, enough for a flop and its input wire.
* Ports between the slice and top flops (``iss_*``, ``rel_*``, ``sec_*``,
  ``bist_*`` and ``rst_n``) get 400 ps on the top's side and 408 ps on the
  slice's side of the 808 ps that the uncertainty leaves. The span and
  release buses cross most of the die to the calculator in the north-east,
  so the top puts one flop stage on each of them. The sector buses run
  from the slices' north edges to the merge at the centre, under 250 um,
  and have none. A stage there would cost 580 flops, and the top must stay
  under the 8,000 flops that eight chains of at most 1,000 can hold.
* Minimum delays are 0, and scan ports have 2 ns in shift at 10 ns.
  Outside shift the top's scan ports get 50 ps, because the chains carry
  no data then and the wires from the scan pins in the north-west to
  slice 3 are about 500 um long.

Floorplan
---------

Slice
~~~~~

The slice's core is the synthesized cell area with scan plus the eight
banks (8 x 16.72 x 42 um = 5,618 um2), at 53% utilization and an aspect of
at most 1.3:1. We expect about 130 x 130 um. The banks sit off-centre
toward the south as four columns of two, west to east
``MY | channel | R0 MY | channel | R0``, with banks 0 to 3 in the south row
and 4 to 7 in the north row, so that the pin edge of every bank faces a
logic channel. The channels hold each bank's input mux, its address,
write-data and read-data flops, hold buffers and BIST comparator. The 8:1
selects sit between the channels at the north band. The ingress fills a
narrow south band beside the ``dec_*`` pins, and the tracker, realigner,
checks and output stage fill the deeper north band beside the north pins,
with ``clk`` at the centre of the north edge. Signals route up to M6.

Top
~~~

The die is a rectangle of about 590 x 240 um (at most 3:1). The row of
slices alone needs 30 + 4 x 130 + 3 x 10 = 580 um. A 30 x 30 um keep-out at
the southwest corner holds the core PLL: it has no rows and no cells, and a
routing blockage on M1 to M7 for every net, so only M8 and M9 power cross
it. The slices stand in a row along the south edge above a strip of port
buffers, slice 0 just east of the keep-out, with 10 um channels between
them, slices 0 and 1 in R0 and 2 and 3 in MY so that every slice's
``sec_*`` pins face the merge at the die's centre. The north strip holds
the merge and its two macros under the host pins, the span calculator and
the context macros in the north-east under the request pins and near the
command pins, and configuration, BIST and the scan pins in the north-west.
Signals route up to M7.

Clock
~~~~~

The clock enters at the southwest corner beside the PLL keep-out, where the
clock mux and the root buffer sit. The die's centre lies over slice 1, so
the trunk runs north along the west edge into the north strip and east
along the strip's south side to a split above the boundary of slices 1 and
2. A balanced tree goes from there to the four slices' ``clk`` pins and to
the top's registers, with matched branches to slices 0 and 3 and to slices
1 and 2. The tree is balanced against each slice's internal insertion delay
from its timing model, and the registers next to the root get the delay
that their short route lacks. SRAM clock pins hang on the register tree.

The trunk is about 410 um long with a ``BUFx12`` every 60 um, and the
branches to the slices are buffered at the same spacing. Slices 1 and 2
lie closer to the split and get delay buffers at their pins, and the
register trees get delay buffers at the split, each added one at a time
until it lies within half a buffer (11 ps at SS) of its target. The
channels between the slices have no rows and a placement blockage, so no
buffer of the tree or of any other net can stand in them.

Power
~~~~~

The slice has rails on M1 and M2, straps on M5 and M6, and a macro grid on
M5 over each bank's M4 supply pins. Its supply pins are its M6 straps. The
top gives its own cells and macros the same rails, straps and macro grids,
adds M7 straps over the slices and an M8/M9 mesh, and is fed from a
flip-chip bump array on M9 at a pitch of 50 um, VDD and VSS alternating.
M7, M8 and M9 all read about 0.4 ohm a square, so the mesh is dense rather
than thick. M8 and M9 carry 1.8 um straps every 6 um for each net (M8's
widest strap that needs only one cut a via is 1.805 um), and the M7
straps over the slices stand 0.544 um wide (M7's widest) every 2.7 um,
four times as dense as over the top's own cells, since each slice draws
about 84 mA on one rail.
The array is centred on the die with at least 15 um from a bump to the
edge (12 by 5 bumps on the top), and each bump feeds the M9 straps of its
net under its 16 um pad, or the nearest one where none lies under it.
The static drop limit of 3% is split into 2% at the top and 1% in the
slice, with 3 mW for each 256x64 and 8 mW for each 256x256 macro (these
macro figures are estimates).

Sizes
-----

=============  ==================  ====================  ===================
level          cells (estimate)    macros                flops (estimate)
=============  ==================  ====================  ===================
prx_slice      24,000              8 fakeram_256x64      4,000 to 5,000
prx_top (own)  14,000              2 fakeram_256x64,     about 5,500
                                   2 fakeram7_256x256
all levels     110,000             36
=============  ==================  ====================  ===================

RTL freeze and outlines
-----------------------

The RTL is frozen from the commit that first records this section. A later
change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, named in its commit message. The outlines are fixed with it:

=============  ======================  ===========================================
level          die (um)                derived from
=============  ======================  ===========================================
prx_slice      132.192 x 131.490       53% utilization of 3,293 um2 of cells with
                                       scan and 5,618 um2 of banks, aspect 1.005
prx_top        602.208 x 255.690       the slice row (30 um keep-out, four slices,
                                       three 10 um channels, 10 um east strip) and
                                       a north strip of the merge macros' 84 um
                                       with 16.2 um of rows above and below
=============  ======================  ===========================================

Both outlines stand as goals in the levels' sign-off configurations.
