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
* ``model/prx_tracker_pipe.m`` works cycle by cycle. It has every table and
  every flop between the places where the RTL reads slot state and the
  places where it writes it back.

``make model`` generates, compiles and runs both, and fails unless each
checker exits 0, prints ``No error found`` and finishes its search.
``make model-bugs`` runs eight broken variants and fails unless each one is
caught with its expected report. Neither target is part of CI.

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
                       two, chosen when the codeword is commanded) and the slot
                       field of its tag
realigner              reads the head entry one position at a time once the
                       entry is assembled
``rel_*``              one pending flag a slot and a count of freed entries
=====================  =======================================================

Every rule is atomic. A return is taken only by a slot that is waiting for
the same tag and codeword index, under the slot field of its own tag, and
any other return is dropped. The seed check is a comparison of pages.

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
data            Each read of a slot asserts that the accepted return has the
                page and codeword that the sector asked for, or that the
                slot carries a seed error.
order           Each sector that leaves must be the next one in hand-over
                order.
deadlock        Rumur's stutter detection, the liveness property ``every
                request completes`` and an invariant that a finished run
                leaves every slot and entry free and both ring pointers
                equal.
==============  ==============================================================

Any message that finds the tracker or the calculator in a state that does
not expect it fails an assertion. Five cover properties make sure that the
interesting cases are reached: a shared slot waiting for its second
reader, a copy still to come after its slot was bound again, a late copy
taken with a seed error, a codeword filled before one commanded earlier,
and a wrapped ring. Rumur reports a cover that is never hit as an error.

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

The cycle model has one read of three sectors on one slice. Sector ``q``
reads codewords ``q`` and ``q + 1``, so codewords 1 and 2 each have two
readers, and with two entries and two slots both tables are reused. One
rule is one clock cycle. Its parameters are the inputs of the cycle: which
returned codeword the decoder starts, whether the current beat carries a
framing error, whether the merge lets the realigner read (standing for
``sec_ready``), how many copies a newly commanded codeword will return and
whether the calculator holds its message back.

=====================  =======================================================
part                   contents
=====================  =======================================================
span calculator        eager, one message a cycle, descriptors first, the
                       lowest free slot, reacts to ``rel_*`` in the cycle in
                       which they are reported
slice ports            ``iss_*`` from a top flop into the slice input
                       register, ``rel_slot`` and ``rel_entry`` output flops
ingress                two-entry skid buffer with registered ``dec_ready``,
                       header decode, ``fill_accept`` flop, four-entry FIFO,
                       bank write flop, ``fill_done`` flop
bank buffer            two banks, one word of every slot in each
tracker                entries (sector, position map) and slots (waiting,
                       full, binding, readers, framing)
realigner              read grant and the six flops from address flop to the
                       ``sec_*`` output flop
decoder                codewords of one header, two payload beats and five
                       parity beats, any order, idle time between codewords
=====================  =======================================================

The points where the RTL reads slot state and writes it later are these.
Cycle ``c`` is the cycle in which a beat sits at the head of the skid
buffer, and ``g`` the cycle of a read grant.

======================================  ======================================
event                                   timing in the model
======================================  ======================================
header decode reads ``waiting``, tag,   cycle ``c``
codeword
``fill_accept`` flop                    valid in ``c + 1``, ``waiting``
                                        cleared at the end of ``c + 1``
payload beat                            FIFO push in ``c``, bank write flop
                                        after the FIFO pop, macro written at
                                        the end of the next cycle
end of codeword                         an end entry is pushed when
                                        ``dec_last`` or the last parity beat
                                        is seen
``fill_done``                           flop valid in the cycle after the end
                                        entry leaves the FIFO, ``full`` and
                                        framing set at its end
read past the macro                     end of ``g + 1``, readers counted
                                        down there, and at zero the slot is
                                        cleared at the same edge
``rel_slot_valid``                      ``g + 2``, and the calculator can
                                        load a slot message in that cycle
slot message on ``iss_*``               ``g + 3``, slice input register
                                        ``g + 4``, slot written at the end of
                                        ``g + 4``
first header of the new codeword        decoded in ``g + 6`` at the earliest
check stage reads the descriptor        ``g + 4`` for the read granted in
                                        ``g``
entry freed, ``rel_entry``              end of ``g + 6`` for the last read of
                                        a sector, report in ``g + 7``
======================================  ======================================

The report reaches a new slot message in one cycle, which is tighter than
the top's flop stage each way allows. The decoder may start a codeword in
the cycle after its slot has been written, which is far shorter than any
flash read. Both choices make the races as tight as they can be.

Bank arbitration follows the CUJAM-PRX architecture (Slice). When a FIFO
beat and a read need the same bank, the ingress wins if its FIFO holds two
entries or more, and the realigner wins otherwise. End entries leave the
FIFO without a bank.
The only bypass that the architecture does not state is the
``fill_accept`` bypass, which this model found to be needed (see below).

Checks
~~~~~~

==============  ==============================================================
property        how it is checked
==============  ==============================================================
ownership       The invariant of the message model, an assertion that no
                second copy of a codeword is accepted into a slot, that every
                bank write goes to a slot that has accepted a codeword and is
                not yet full, and that a read past the macro finds its slot
                still bound. Every ``iss_*`` message and ``rel_*`` report is
                checked against the state that must receive it.
data            Each read past the macro asserts that its word holds the
                codeword that the sector asked for, or that the slot is full
                with a framing error. A read must also find its codeword
                ended, so the framing result is final. The check stage
                asserts that its entry still holds its own descriptor.
order           Every beat at the ``sec_*`` flop must be the next beat of
                the next sector in hand-over order.
deadlock        Stutter detection, the liveness property ``every sector
                leaves`` and the end-of-run invariant of the message model.
==============  ==============================================================

An invariant also states that ``dec_ready`` never falls and that the FIFO
never holds more than two entries. It holds because the ingress wins every
conflict from two entries up, so the FIFO drains whenever it could grow.
With this arbitration the four-entry FIFO is therefore never full in
functional traffic. Five cover properties show that a slot is bound again
while a copy of its old codeword is still to come, that a duplicate header
is decoded while the ``fill_accept`` of its slot is in flight, that a sector
reads a slot with a framing error, that the realigner reads while the FIFO
holds two entries, and that both entries are in the read pipeline at once.

Left out
~~~~~~~~

* Codeword and sector lengths. A codeword has two payload beats instead of
  129 and five parity beats instead of 14, and a sector is four reads
  instead of 257 beats. Five parity beats are enough, because the variant
  in which a slot turns full at its last payload beat is caught with four
  or more.
* Beats of two words, eight banks and beats that read across a seam into
  two slots. Every read and write here touches one word in one bank.
* The two-cycle ``sec_ready`` credit. The ``go`` input lets the realigner
  stall in any cycle instead.
* Seed check, tag reuse and a second read. The message model covers them.
* At most one duplicate and one framing error in a run. A run with two
  duplicates passed as well, with 990,256 states in 155 s, so the checked
  model keeps one to stay quick.
* Reset, BIST, strays and the guard CRC.

Decisions
---------

These are the choices that the specification left open and that we had to
make to write the models. The RTL must follow them.

* The tracker keeps, for each entry, a map from position to slot. A slot
  message writes the map of the entry it names, and with ``shared`` set
  also position 0 of the next entry. A slot message therefore needs the
  descriptor of every entry it writes, the next one included.
* The slice needs no hold bit. The reader count of a shared slot is set to
  2 by its slot message, and that count holds the slot for the second
  sector. The calculator keeps the shared codeword back until the next
  descriptor has gone. This cannot deadlock with two entries or more,
  because the only sector that can wait for an entry is the youngest, and
  every older sector has all its codewords commanded.
* A codeword command never leaves before its slot message. The slice
  writes a slot message into its table at the end of the cycle after the
  message is on ``iss_*``, so a header on ``dec_*`` two cycles after the
  slot message is matched. Any flash read takes far longer. In the message
  model the decoder learns of a command when the slice applies its slot
  message.
* An accepted codeword ends with an end entry in the FIFO, carrying the
  framing result. The slot turns full when that entry leaves, so
  ``fill_done`` follows the end of the codeword and not the end of its
  payload. An overlong codeword ends at beat 143, and the beats after it are
  dropped.
* A slot is released when its last read has been registered by the macro.
  It is cleared at that edge, and ``rel_slot_valid`` is loaded at the same
  edge.
* An entry is freed at the edge after its last beat has been in the
  ``sec_*`` flop, and ``rel_entry`` follows in the next cycle.
* The header decode treats a slot whose ``fill_accept`` is in flight as not
  waiting.

Counterexamples and outcomes
----------------------------

Found by the models
~~~~~~~~~~~~~~~~~~~

**A one-beat codeword and its copy are both accepted.** With the pipeline
of the architecture alone, where the tracker clears ``waiting`` one cycle
after ``fill_accept`` (variant ``no-accept-bypass``), the cycle model fails.
The trace commands codeword 0 with two copies. The decoder sends the first
copy as a single header beat with ``dec_last`` (a framing error), and the
second copy's header follows in the next cycle. The first header is
decoded and accepted, and one cycle later the second header is decoded
while ``waiting`` still reads 1 and is accepted too. We had assumed that a
copy on the same port comes at least 144 beats later, but an early
``dec_last`` ends a codeword at any beat. Outcome: the header decode
compares its slot field with the slot in the ``fill_accept`` flop and
treats a match as not waiting. The copy is then dropped and counted.

**A late copy fills a slot bound again under a reused tag.** With the data
check asking for exactly the codeword that was commanded (variant
``exact-data``) the message model fails with read B first and both reads on
one tag. B's codeword 0 is commanded to slot 0 with two copies. One copy
fills slot 0, B's sector leaves and slot 0 is released. A is accepted under
the same tag, and its codeword 0 is bound to slot 0. The second copy of
B's codeword 0 now carries the right tag, codeword index and slot field and
is taken, with a seed error because the page differs, and A's own return
will find the slot full and be dropped. The slice cannot tell the two apart, since
every tag bit is in use. Outcome: such a copy is taken as the new read's
data and reported by its seed check, as after a reset. Where the page is
the same the data is the same. The interface must say so next to the list
of dropped codewords, because that list suggests that a second copy is
always dropped.

**A slot turns full before its codeword has ended.** With ``fill_done``
raised by the last payload beat and the framing result written later
(variant ``full-at-last-payload``) the cycle model fails. Codeword 1
arrives as a single header and fills slot 1 with a framing error.
Codeword 0 then streams normally, slot 0 turns full after its second
payload word, and the realigner starts sector 0 and reads slot 0 while the
parity beats of codeword 0 are still in the skid buffer. A ``dec_last`` that
then comes early or late would be missed by the sector's status. Outcome:
the end entry of the decision list above.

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
  B's codeword 1 returns while its slot message is still in the ``iss_*``
  queue, so it is dropped. Slot 1 then waits for good and stutter detection
  reports a deadlock.
* ``release-at-first-read`` releases a slot after the first of its two word
  reads. Slot 0 is cleared with the read of word 1 still to come, and the
  ownership invariant fails.
* ``free-entry-at-last-grant`` frees an entry at the grant of its last read.
  ``rel_entry`` comes in ``g + 1``, the calculator sends sector 2's
  descriptor and it is written into entry 0 at the end of ``g + 3``. In
  ``g + 4`` the last beat of sector 0 is in the check stage and reads sector
  2's descriptor. The margin is zero cycles, so the rule that an entry is
  freed only after its last beat has left is needed and not a matter of
  taste.

Runs
----

The runs below come from ``make model model-bugs`` on a clean
``build/model``, with Rumur v2025.02.02-1, gcc 12.4.0 and four checker
threads. The whole target took 84 s of wall time, compilation included.

=====================  ==========  ===========  ==========  ========
model                  states      rules fired  state size  run time
=====================  ==========  ===========  ==========  ========
``prx_slots``          691,103     3,715,127    157 bits    8 s
``prx_tracker_pipe``   233,433     1,228,616    319 bits    31 s
=====================  ==========  ===========  ==========  ========

The search itself ends after about 3 s and 2 s. The rest of each run is
Rumur's liveness pass. Every cover property was hit. Run times depend on
the load of the machine, and a later run of the same binaries took 10 s
and 42 s with the same counts.

==============================  ====================  ==================================  ======
variant                         model                 report                              states
==============================  ====================  ==================================  ======
``release-after-first-reader``  ``prx_slots``         ownership invariant                 2,248
``slot-before-descriptor``      ``prx_slots``         shared slot for an entry without    482
                                                      descriptor
``command-before-slot``         ``prx_slots``         deadlock                            3,869
``exact-data``                  ``prx_slots``         sector read a codeword that it did  56,247
                                                      not ask for
``no-accept-bypass``            ``prx_tracker_pipe``  second copy of a codeword accepted  90
``release-at-first-read``       ``prx_tracker_pipe``  ownership invariant                 198
``free-entry-at-last-grant``    ``prx_tracker_pipe``  check stage read the descriptor of  729
                                                      another sector
``full-at-last-payload``        ``prx_tracker_pipe``  slot read before its codeword       4,338
                                                      ended
==============================  ====================  ==================================  ======

A variant's state count at its failure changes from run to run, because
four threads race to the first error. Every variant's checker stopped
within about 1 s. ``make model-bug-NAME`` runs one variant and keeps its trace in
``build/model/bugs/NAME.out``.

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
* An early ``dec_last`` in the parity beats (beat 135) and an overlong
  codeword (``dec_last`` on beat 150) while the realigner waits for that
  codeword. Every sector that reads it has its framing error set.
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
