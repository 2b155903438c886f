Slot and entry protocol models
==============================

The slice rebuilds sectors out of codewords that come back in any order, so
its correctness rests on the protocol between the span calculator, the
sector tracker, the ingress and the realigner. We check that protocol with
two Murphi models, both checked with Rumur:

* ``model/prx_slots.m`` works at the level of messages. It has the span
  calculator, the ``iss_*`` and ``rel_*`` traffic, the slot and entry
  tables, a decoder that returns codewords out of order and twice, and the
  realigner's reads.
* ``model/prx_tracker_pipe.m`` works cycle by cycle. It follows the RTL of
  the tracker, the ingress and the realigner flop by flop between the
  places where slot state is read and the places where it is written back.

A sector starts once the slots of its first two codeword positions are
full and the header of its third codeword has been accepted, and each beat
is requested only when the slots of both its words are full. Both models
follow that rule, so a sector can be half out of the slice while its last
codeword is still being decoded.

``make model`` generates, compiles and runs three checkers: the message
model, the cycle model with three slots and the cycle model with the
design's seven slots. It fails unless each checker exits 0, prints
``No error found`` and finishes its search. ``make model-bugs`` runs nine
broken variants and fails unless each one is caught with its expected
report.
Neither target is part of CI.

Message model
-------------

Contents
~~~~~~~~

The model holds two reads on one slice:

* Read A asks for sectors 0 and 1 of page 0. It reads codewords 0 to 3,
  and codeword 1 is read by both sectors.
* Read B asks for sector 0 of page 1 and reads codewords 0 and 1.

Reset picks one of four start states: A or B accepted first, and B with its
own tag or with the tag of A. A reused tag becomes live only after every
sector of the first read has left the slice, which is earlier than the host
port allows, so the model admits more behaviour than the top can produce.

=====================  =======================================================
part                   contents
=====================  =======================================================
span calculator        descriptor and codeword pointers, its mirror of free
                       entries and free slots, the ring pointer, the entry
                       of every sector handed over
``iss_*``              an ordered queue of two messages
tracker                two entries (sector, position to slot map, next read)
                       and three slots (state, binding, accepted return,
                       seed error, readers)
decoder                for every command the copies still to return (one or
                       two, chosen when the codeword is commanded), the slot
                       field of its tag, and the slot that the codeword on
                       the port is filling
realigner              reads the head entry one position at a time, starting
                       once positions 0 and 1 are full and the header of the
                       last position's codeword has been taken, and reading
                       each later position once its slot is full
``rel_*``              one pending flag a slot and a count of freed entries
=====================  =======================================================

Every rule is atomic. An accepted return takes two rules, its header, which
makes the slot filling, and its end, which makes it full, and the decoder
sends nothing else in between. A return is taken only by a slot that is
waiting for the same tag and codeword index, under the slot field of its
own tag, and any other return is dropped. The seed check is a comparison of
pages. Sector 1 of a page starts at an odd word, so one beat reads the last
word of each of its positions together with the first word of the next. The
model therefore reads a position of read A's sector 1 only once the next
position is full as well, which keeps that slot held as long as the RTL
holds it.

Checks
~~~~~~

==============  ==============================================================
property        how it is checked
==============  ==============================================================
ownership       An invariant requires every position that a busy entry still
                has to read to point to a slot that is bound to the codeword
                that the position asked for. Assertions require a slot
                message to find its slot free, its entry (and for a shared
                codeword the next entry) holding a descriptor, and its
                positions unbound.
data            Each read of a slot asserts that the slot is full and that
                the accepted return has the page and codeword that the sector
                asked for, or that the slot carries a seed error.
order           Each sector that leaves must be the next one in hand-over
                order.
deadlock        Rumur's stutter detection, the liveness property ``every
                request completes`` and an invariant that a finished run
                leaves every slot and entry free and both ring pointers
                equal.
==============  ==============================================================

Any message that finds the tracker or the calculator in a state that does
not expect it fails an assertion. Six cover properties make sure that the
interesting cases are reached: a shared slot waiting for its second
reader, a copy still to come after its slot was bound again, a late copy
taken with a seed error, a codeword filled before one commanded earlier, a
wrapped ring, and a started sector waiting for its last codeword to fill.
Rumur reports a cover that is never hit as an error.

Left out
~~~~~~~~

* Timing, pipelines and beats. The cycle model covers them.
* Reset, BIST and the merge.
* Framing errors and the slot field 7.
* Stray codewords with a tag that matches nothing. Such a return changes
  no state of the model, so it adds nothing to the search.
* Reads of sectors 2 and 3, and more than two reads in flight.

Cycle model
-----------

Contents
~~~~~~~~

The cycle model has one read of sectors 0 to 2 on one slice, on a page of
six-word codewords. The sectors are shortened to 9, 11 and 7 words, so that
their positions fall as in the design:

* Sector 0 starts at word 0 and reads codewords 0 and 1.
* Sector 1 starts three words before the end of codeword 1 and reads
  codewords 1 to 3. Its beats cross both seams, so one beat reads the last
  word of codeword 1 with the first of codeword 2, and a later one the last
  word of codeword 2 with the first of codeword 3.
* Sector 2 starts at an even word of codeword 3 and reads codewords 3 and
  4, with its beats aligned to the codewords.

Codewords 1 and 3 each have two readers. With two entries both tables are
reused. Sector 1 cannot start before the header of codeword 3 is in, and
codeword 3 needs a slot of its own besides those of codewords 1 and 2, so
three slots are the smallest count with which the read can finish (see
below for two). The checked model has three slots, and a second run checks
it with seven.

One rule is one clock cycle. Its parameters are the inputs of the cycle:
which returned codeword the decoder starts, whether the beat it sends
carries a framing error, whether the header it starts carries a wrong seed,
whether the merge lets the realigner read (standing for the ``sec_ready``
credit) and how many copies a newly commanded codeword will return.

=====================  =======================================================
part                   contents
=====================  =======================================================
span calculator        eager, one message a cycle, descriptors first, the
                       lowest free slot, reacts to ``rel_*`` in the cycle in
                       which they are reported
slice ports            ``iss_*`` from a top flop into the slice input register,
                       the two flops behind a slot release and the two behind
                       an entry release
ingress                two-entry skid buffer with registered ``dec_ready``,
                       header decode with its seed result, ``fill_accept``
                       flop, pending marker, four-entry FIFO, bank write flop,
                       ``fill_done`` flop
bank buffer            four banks, word ``w`` of a slot in bank ``w mod 4``,
                       and for each slot the number of payload beats written
tracker                entries (sector, position to slot map), slots (state,
                       codeword, readers, seed and framing results), and the
                       copy of the head entry with its ready and error flops
realigner              start, beat counter, request flop, slot number flops
                       for both lanes, collected errors, and the six stages
                       from the address flop to the ``sec_*`` flops
decoder                codewords of one header, three payload beats and three
                       parity beats, any order, idle time between codewords,
                       one duplicate copy and one seed or framing error in a
                       run
=====================  =======================================================

The points where the RTL reads slot state and writes it later are these.
Cycle ``c`` is the cycle in which a beat sits at the head of the skid
buffer, ``f`` the cycle at whose end a slot turns full, and ``g`` the cycle
of a read grant.

======================================  ======================================
event                                   timing in the model
======================================  ======================================
header decode reads the slot state,     cycle ``c``
tag and codeword
``fill_accept`` flop                    valid in ``c + 1``, slot filling at
                                        the end of ``c + 1``
payload beat                            FIFO push in ``c``, bank write flop
                                        after the FIFO pop, macro written at
                                        the end of the next cycle
end of codeword                         the marker with the seed and framing
                                        results enters the FIFO in ``c + 1``
                                        after ``dec_last`` or beat 143 at the
                                        head
``fill_done``                           flop valid in the cycle after the
                                        marker leaves the FIFO, slot full and
                                        its results set at its end
head copy of the tracker                position ready and head ready valid
                                        in ``f + 2``, and head ready also
                                        needs every later position filling
                                        or full
beat request                            request flop valid in ``f + 3``, so
                                        a beat that waited for the slot is
                                        granted in ``f + 3`` at the earliest
read past the macro                     end of ``g + 1``
slot done                               readers counted down at the end of
                                        ``g + 2``, and at zero the slot is
                                        cleared at that edge
``rel_slot_valid``                      ``g + 4``, and the calculator can
                                        load a slot message in that cycle
slot message on ``iss_*``               ``g + 5``, slice input register
                                        ``g + 6``, slot written at the end of
                                        ``g + 6``
first header of the new codeword        decoded in ``g + 8`` at the earliest
descriptor reads of a beat              PI check in ``g + 4``, FIFO pop into
                                        the ``sec_*`` flops in ``g + 5``
entry freed, ``rel_entry``              end of ``g + 5`` for the PI beat of a
                                        sector, report in ``g + 7``
next sector                             first grant in ``g + 4`` after the
                                        last grant of the sector before
======================================  ======================================

The report reaches a new slot message in one cycle, which is tighter than
the top's flop stage each way allows. The decoder may start a codeword in
the cycle after its slot has been written, which is far shorter than any
flash read. Both choices make the races as tight as they can be.

Bank arbitration follows the CUJAM-PRX plan (Slice, Bank buffer). When a
FIFO beat and a read need a common bank, the ingress wins if its FIFO holds
two entries or more, and the realigner wins otherwise. Markers leave the
FIFO without a bank. As in the design, the two words of a beat lie in two
banks also across a seam (word 5 in bank 1, word 0 in bank 0).

Checks
~~~~~~

==============  ==============================================================
property        how it is checked
==============  ==============================================================
ownership       The invariant of the message model, taken over the positions
                that a sector still has to be granted. Assertions that no
                second copy of a codeword is accepted into a slot, that every
                bank write goes to a filling slot in beat order, and that each
                lane of a read past the macro finds its slot bound to the
                codeword that the lane asked for. Every ``iss_*`` message and
                ``rel_*`` report is checked against the state that must
                receive it.
no early read   Each lane of a read past the macro must find its slot full and
                its codeword ended.
data            Each lane's word must have been written by its codeword, or
                the slot must carry a framing error.
status          The checker records the seed result of every accepted header
                and the framing result of every accepted codeword when the
                ingress finds them. The seed and framing bits on the PI beat
                of each sector must equal the OR of those results over all of
                the sector's codewords.
order           Every beat at the ``sec_*`` flops must be the next beat of the
                next sector in hand-over order. The PI check and the FIFO pop
                must find the sector's own descriptor in the oldest entry.
deadlock        Stutter detection, the liveness property ``every sector
                leaves`` and the end-of-run invariant of the message model,
                with three and with seven slots.
==============  ==============================================================

An invariant also states that ``dec_ready`` never falls and that the FIFO
never holds more than two entries. It holds because the ingress wins every
conflict from two entries up, so the FIFO drains whenever it could grow.
With this arbitration the four-entry FIFO is therefore never full in
functional traffic.

Nine cover properties make sure that the interesting cases are reached:

* a slot is bound again while a copy of its old codeword is still to come,
* a duplicate header is decoded while the ``fill_accept`` of its slot is in
  flight,
* a sector reads a slot that holds a framing error,
* the realigner reads while the FIFO holds two entries,
* both entries are in the read pipeline,
* a started sector waits for its third codeword,
* a head sector whose first two codewords are full waits for the header of
  its third,
* a framing error is found in the parity beats of a started sector's third
  codeword,
* a beat reads two slots.

Left out
~~~~~~~~

* Codeword and sector lengths. A codeword has six words instead of 258 and
  three parity beats instead of 14, a sector has 5, 6 or 4 beats instead of
  257, sector 2 reads two codewords instead of three, and there are four
  banks instead of eight. The variant in which a slot turns full at its
  last payload beat is caught with three parity beats or more, and not with
  two.
* The output FIFO and the two-cycle ``sec_ready`` credit. A beat spends six
  cycles from grant to the ``sec_*`` flops, and the ``go`` input lets the
  realigner stall in any cycle instead.
* A calculator that holds a message back. In an earlier version of this
  model (two slots, no wait for the third header) that freedom took the
  count from 428,316 to 675,628 states and the run to 346 s, over our
  five-minute budget, so the checked model sends every message as early as
  it can. A later message delays the start of a codeword, and the decoder
  may already wait any number of cycles before it starts one.
* More than one duplicate and more than one codeword error a run. The error
  is either a wrong seed on a header or an early or missing ``dec_last``.
* Seed check details, tag reuse and a second read. The message model covers
  them.
* Reset, BIST, strays, the drop count and the guard CRC.
* A codeword lost inside an overlong one. The decoder here returns every
  commanded codeword at least once, so a lost codeword, which stops the
  slice for good, is not explored. The wait for the third header keeps such
  a sector from starting at all (design review, row C1).
* The ingress flags that also mask a slot whose accept is in flight. The
  model keeps one mask, so removing it stands for removing both.

Decisions
---------

These are the choices that the specification left open and that we had to
make to write the models. The RTL follows them.

* The tracker keeps, for each entry, a map from position to slot. A slot
  message writes the map of the entry it names, and with ``shared`` set
  also position 0 of the next entry. A slot message therefore needs the
  descriptor of every entry it writes, the next one included.
* The slice needs no hold bit. The reader count of a shared slot is set to
  2 by its slot message, and that count holds the slot for the second
  sector. The calculator keeps the shared codeword back until the next
  descriptor has gone.
* A sector starts once its first two positions are full and the header of
  its last codeword has been accepted, and a beat is requested only when
  the slots of both its lanes are full in the tracker's copy of the head
  entry. Only positions that the sector reads count, and an unbound
  position counts as empty. This cannot deadlock with three slots or more,
  because codewords are commanded in sector order. While the head sector
  waits for its last codeword, it holds at most its first two slots and no
  later sector holds any, so its last codeword finds a free slot.
* The realigner takes the slot number of each lane from the copy of the
  head entry in every cycle. Since the wait for the third header every
  position is bound before its sector starts, so a copy taken at the start
  would do as well.
* Seed and framing results are collected at each grant from the positions
  of that beat, and the PI beat carries the OR of all of them. A slot's
  results are final when it turns full, and no beat of a position is
  granted before that, so every result reaches the status.
* A codeword command never leaves before its slot message. The slice
  writes a slot message into its table at the end of the cycle after the
  message is on ``iss_*``, so a header on ``dec_*`` two cycles after the
  slot message is matched. Any flash read takes far longer. In the message
  model the decoder learns of a command when the slice applies its slot
  message.
* An accepted codeword ends with a marker in the FIFO, carrying the seed
  and framing results. The slot turns full when the marker leaves, so
  ``fill_done`` follows the end of the codeword and not the end of its
  payload. An overlong codeword ends at beat 143, and the beats after it are
  dropped.
* A slot is released one cycle after its last read has been registered by
  the macro. It is cleared at that edge, and ``rel_slot_valid`` follows two
  cycles later.
* An entry is freed at the edge at which its last beat enters the ``sec_*``
  flops, and ``rel_entry`` follows two cycles later.
* The header decode treats a slot whose ``fill_accept`` is in flight as not
  waiting.

Counterexamples and outcomes
----------------------------

Found by the models
~~~~~~~~~~~~~~~~~~~

The models found no counterexample against the start rule with three
slots or more, or against the RTL timing above. The findings below shaped
the design.

**A one-beat codeword and its copy are both accepted.** With the pipeline
of the plan alone, where the tracker clears ``waiting`` one cycle after
``fill_accept`` (variant ``no-accept-bypass``), the cycle model fails. The
trace commands codeword 0 with two copies. The decoder sends the first copy
as a single header beat with ``dec_last`` (a framing error), and the second
copy's header follows in the next cycle. The first header is decoded and
accepted, and one cycle later the second header is decoded while the slot
still reads as waiting and is accepted too. We had assumed that a copy on
the same port comes at least 144 beats later, but an early ``dec_last``
ends a codeword at any beat. Outcome: the header decode treats a slot whose
``fill_accept`` is in flight as not waiting. The copy is then dropped and
counted.

**A late copy fills a slot bound again under a reused tag.** With the data
check asking for exactly the codeword that was commanded (variant
``exact-data``) the message model fails with read B first and both reads on
one tag. B's codeword 0 is commanded to slot 0 with two copies. One copy
fills slot 0, B's sector leaves and slot 0 is released. A is accepted under
the same tag, and its codeword 0 is bound to slot 0. The second copy of
B's codeword 0 now carries the right tag, codeword index and slot field and
is taken, with a seed error because the page differs, and A's own return
will find the slot full and be dropped. The slice cannot tell the two
apart, since every tag bit is in use. Outcome: such a copy is taken as the
new read's data and reported by its seed check, as after a reset. Where the
page is the same the data is the same. The interface states this next to
the list of dropped codewords.

**A slot turns full before its codeword has ended.** With ``fill_done``
raised by the last payload beat and the results written later (variant
``full-at-last-payload``) the cycle model fails. In one trace sector 1 has
started on codewords 1 and 2 and waits at its second seam for codeword 3.
Slot 0 turns full at the last payload beat of codeword 3, and the seam beat
and the PI beat are granted. Codeword 3 is overlong, so the ingress finds a
framing error at its last parity beat, but the marker reaches the slot one
cycle after the PI beat took its status, and sector 1 leaves clean. An
earlier run lost a seed error in the same way. Outcome: the marker of the
decision list above.

**The wait for the third header needs a third slot.** The first version
of the early start did not wait for the third header, and the cycle model
then passed with two slots (428,316 states, liveness included). With the
wait, two slots deadlock after about 13,000 states. Sector 1 holds codewords
1 and 2 in both slots and cannot start without the header of codeword 3,
while codeword 3 gets no slot, because codeword 1 is released only by
sector 1's own reads. The start rule of the earlier plan, under which a
sector starts only once every position is full, deadlocks at two slots in
the same way. Outcome: the checked model has three slots, the smallest
count with which the read can finish, and the design has seven.

Deliberate breaks
~~~~~~~~~~~~~~~~~

Each of these breaks one rule to show that the checks catch it.

* ``release-after-first-reader`` gives a shared slot one reader. Read A's
  sector 0 reads slot 0 and then slot 1, the shared codeword, which is
  released. Sector 1 in entry 1 still maps its position 0 to slot 1, and
  the ownership invariant fails.
* ``slot-before-descriptor`` lets the calculator send the shared slot
  message before the next descriptor. The slice receives the slot message
  for codeword 1 while entry 1 holds no descriptor, and the assertion
  ``shared slot for an entry without descriptor`` fails.
* ``command-before-slot`` sends the command together with the slot message.
  B's codewords return while their slot messages are still in the
  ``iss_*`` queue, so both are dropped. Their slots then wait for good and
  stutter detection reports a deadlock.
* ``release-at-first-read`` releases a slot at the first read of it instead
  of the last. Sector 0's first beat releases codeword 0 while two more
  beats still need it, and the ownership invariant fails.
* ``free-entry-at-last-grant`` frees an entry at the grant of its PI beat.
  The pointer to the oldest entry moves on at that edge, while five beats of the
  sector are still on their way to the ``sec_*`` flops, and the next FIFO
  pop reads the tag of sector 1. Freeing at the last beat's pop keeps four
  cycles between that pop and the earliest descriptor that can overwrite the
  entry.
* ``read-third-before-full`` lets a position after the first two count as
  ready once its codeword has been accepted. In one trace sector 1 requests
  its second seam beat while codeword 3 is still filling slot 0, and the
  assertion ``beat read a slot before it was full`` fails. Every payload
  beat of codeword 3 is already written there, so the data check alone
  would have passed the read, but the marker with the codeword's results
  has not reached the slot.

Runs
----

The runs below come from ``make model model-bugs``, with Rumur
v2025.02.02-1, gcc 12.4.0 and four checker threads. The whole target took
7 min 4 s of wall time, compilation of the cycle models included.

================================  ==========  ===========  ==========  ========
model                             states      rules fired  state size  run time
================================  ==========  ===========  ==========  ========
``prx_slots``                     986,447     4,371,905    162 bits    13 s
``prx_tracker_pipe``              921,537     1,959,985    461 bits    151 s
``prx_tracker_pipe``, 7 slots     1,319,982   2,900,793    585 bits    185 s
================================  ==========  ===========  ==========  ========

The searches end after about 4 s, 14 s and 21 s. The rest of each run is
Rumur's liveness pass. Every cover property was hit in every run. Run times
depend on the load of the machine. The three-slot model took between 124 s
and 151 s over four runs with the same counts, and the seven-slot model
185 s to 195 s over four.

==============================  ====================  ==================================  =======
variant                         model                 report                              states
==============================  ====================  ==================================  =======
``release-after-first-reader``  ``prx_slots``         ownership invariant                 7,720
``slot-before-descriptor``      ``prx_slots``         shared slot for an entry without    485
                                                      descriptor
``command-before-slot``         ``prx_slots``         deadlock                            4,203
``exact-data``                  ``prx_slots``         sector read a codeword that it did  103,082
                                                      not ask for
``no-accept-bypass``            ``prx_tracker_pipe``  second copy of a codeword accepted  673
``release-at-first-read``       ``prx_tracker_pipe``  ownership invariant                 322
``free-entry-at-last-grant``    ``prx_tracker_pipe``  check stage read the descriptor of  3,255
                                                      another sector
``full-at-last-payload``        ``prx_tracker_pipe``  sector status differs from the      297,330
                                                      results of its codewords
``read-third-before-full``      ``prx_tracker_pipe``  beat read a slot before it was      24,859
                                                      full
==============================  ====================  ==================================  =======

A variant's state count at its failure changes from run to run, because
four threads race to the first error. Every variant's checker stopped
within 5 s. ``make model-bug-NAME`` runs one variant and keeps its
trace in ``build/model/bugs/NAME.out``.

Testbench cases
---------------

Each counterexample, and the FIFO invariant, is to become a case of the
slice testbench:

* A one-beat codeword (header with ``dec_last``) followed in the next cycle
  by a copy of it. We expect one accept, a framing error on every sector
  that reads it, and the copy dropped and counted on ``rel_drop``.
* A copy of a codeword returned after its read has left, with a new read on
  the same tag whose codeword of the same index is bound to the same slot.
  With another page the sector leaves with its seed error set. With the
  same page it leaves clean.
* A read of sectors 1 to 3 whose third codeword of each sector sends its
  header and then stalls, so that the sector starts well before that
  codeword ends, with an early ``dec_last`` in its parity (beat 135) in one run
  and an overlong codeword (``dec_last`` on beat 150) in another. We expect
  ``sec_valid`` to pause in mid-sector, the data checked byte for byte, and
  the framing bit set on every sector that reads that codeword.
* The same read with a wrong seed in the header of the late third codeword,
  expecting the seed bit on both sectors that read it.
* A read whose first two codewords of a sector are full while the header
  of its third is held back by the decoder. No beat of that sector may
  leave until the header has been accepted.
* A slice run whose ``iss_*`` driver uses only slots 0 to 2, reading
  sectors 0 to 2 of one page, so that a sector's third codeword waits for
  a slot freed by the sector before. Every sector must leave, and an
  assertion checks that no beat is granted while a slot of its lanes is not
  full.
* A read of sectors 0 and 1 whose shared codeword returns first and whose
  other codewords come late, followed at once by reads that reuse the freed
  slots, checked byte for byte. This covers both release rules.
* A shared codeword commanded while every entry is in use, so that the slot
  message waits for the next descriptor, with an assertion that every slot
  message names entries that hold descriptors.
* A top-level assertion that no command leaves ``cmd_*`` before its slot
  message has left on ``iss_*``, and a slice run whose decoder returns a
  header on ``dec_*`` two cycles after the slot message.
* Back-to-back sectors with every entry in use and a descriptor right after
  each ``rel_entry``, checking ``sec_tag`` and ``sec_status`` of every
  sector against its own descriptor.
* ``dec_ready`` held high under continuous decoder traffic while
  ``sec_ready`` toggles (design review R2).
