CUJAM-PRX interface
===================

CUJAM-PRX returns whole 4,104-byte sectors out of partial NAND page reads.
The host sends read requests and configuration packets on one ordered
stream. The block turns each read into codeword commands for the flash
sequencer, takes the decoded codewords back from four LDPC decoders in any
order, and sends each sector on the host port as one contiguous burst.
This note gives what is seen at the ports of ``prx_top`` and ``prx_slice``,
the packet and record formats, and the outcome wherever two requests meet
on one resource. Everything runs on ``clk`` (833.3 ps).

Conventions
-----------

* Every valid/ready port transfers a beat in a cycle in which both are
  high at the rising edge of ``clk``. Once valid is high, the sender holds
  valid and every payload bit until the beat is taken.
* Bytes are little-endian within a beat: byte ``i`` of a beat lies in bits
  ``[8i+7:8i]``.
* A field named *reserved* is driven 0 and ignored on input.
* Every output, ready included, is driven from a flop. An input ready
  (``host_tready``, ``cmd_ready``) drives only the load enables of the
  output registers behind it.

Page and sector format
----------------------

A page has eight codewords of 2,304 bytes (16-byte header, 2,064 bytes of
payload, 224 bytes of parity). The payloads of codewords 0 to 7, end to
end, hold four sectors of 4,104 bytes. Sector ``s`` starts at payload byte
``4104*s``, and its 8-byte payload word ``W`` (counted from the start of
codeword 0) lies in codeword ``W div 258`` at word ``W mod 258``.

======  ================  =========================  =====================
sector  codewords         first word in first        words used in last
======  ================  =========================  =====================
0       0, 1              0                          255 (2,040 bytes)
1       1, 2, 3           255                        252 (2,016 bytes)
2       3, 4, 5           252                        249 (1,992 bytes)
3       5, 6, 7           249                        246 (1,968 bytes)
======  ================  =========================  =====================

Consecutive sectors share one codeword, and the last 96 bytes of codeword 7
are unused. Bytes 0 to 4,095 of a sector are its data and bytes 4,096 to
4,103 its protection information (PI), laid out big-endian as T10 defines
it:

============  ===========================================================
sector byte   content
============  ===========================================================
4,096-4,097   guard tag, CRC-16 over bytes 0 to 4,095
4,098-4,099   application tag
4,100-4,103   reference tag
============  ===========================================================

The guard tag is the T10-DIF CRC: polynomial 0x8BB7, initial value 0, no
reflection, no final inversion, bytes taken in order and each byte most
significant bit first.

Top-level ports
---------------

=====================  ====  =====  ==========================================
port                   dir   bits   function
=====================  ====  =====  ==========================================
``clk``                in    1      core clock, 1.2 GHz
``test_clk``           in    1      scan shift clock, 100 MHz
``rst_n``              in    1      reset, active low, asynchronous assertion
``test_mode``          in    1      1 selects ``test_clk`` for every flop
``req_valid``          in    1      request stream
``req_ready``          out   1
``req_data``           in    96     request or configuration packet
``cmd_valid``          out   1      flash sequencer command
``cmd_ready``          in    1
``cmd_data``           out   64     codeword command
``dec<k>_valid``       in    1      decoder ``k`` (0 to 3) codeword beats
``dec<k>_ready``       out   1
``dec<k>_data``        in    128    codeword beat
``dec<k>_tag``         in    16     command tag, constant within a codeword
``dec<k>_last``        in    1      last beat of a codeword
``host_tvalid``        out   1      AXI4-Stream to the host
``host_tready``        in    1
``host_tdata``         out   256
``host_tkeep``         out   32
``host_tlast``         out   1      last beat of a sector or record
``host_tid``           out   8      request tag
``host_tuser``         out   8      beat kind and sector status
``scan_en``            in    1      scan enable
``scan_in``            in    40     scan chain inputs (8 a slice, 8 top)
``scan_out``           out   40     scan chain outputs
=====================  ====  =====  ==========================================

Request stream
--------------

``req_data[95:94]`` gives the packet kind. Packets take effect one at a
time in the order in which they are taken from the port. The port holds
two packets, the one that takes effect and one behind it, so it takes at
most one packet behind one that waits before ``req_ready`` falls, and that
packet takes effect only after it.

====  ==============  =========================================================
kind  packet          fields
====  ==============  =========================================================
0     read            ``[31:0]`` page, ``[63:32]`` reference tag of the first
                      requested sector, ``[65:64]`` first sector,
                      ``[68:66]`` count, ``[72:69]`` namespace, ``[80:73]`` tag
1     set format      ``[3:0]`` namespace, ``[7:4]`` format
2     BIST start      none
3     readback        ``[3:0]`` register, ``[80:73]`` tag
====  ==============  =========================================================

Bits not named are reserved.

Read request
~~~~~~~~~~~~

* The page's low two bits select the slice (decoder) that serves it,
  slice ``page[1:0]``.
* A read is legal when ``1 <= count <= 4`` and ``first + count <= 4``. A
  legal read returns sectors ``first`` to ``first + count - 1`` in that
  order. Sector ``first + i`` is checked against reference tag
  ``ref_tag + i`` (modulo 2^32).
* An illegal read issues no command and is answered by one error record
  at once, whether or not its tag is live. Its tag is not marked live.
* The tag names the request on the host port. A tag is live from the
  moment its read takes effect until the last beat of its last sector has
  left the host port. A read whose tag is live waits until the tag is
  free, and the stream waits behind it. It then takes effect as a new
  read, so the host can reuse a tag as soon as its last sector has left.
* A read copies its namespace's format when it takes effect, so a later
  set-format packet never changes it, and an earlier one always does.

Format
~~~~~~

Sixteen namespaces each hold four format bits. All are 0 after reset.

=====  =================  ====================================================
bit    name               meaning when 1
=====  =================  ====================================================
0      ``pi``             sectors carry protection information to check
1      ``guard``          check the guard tag (only with ``pi``)
2      ``reference``      check the reference tag (only with ``pi``)
3      ``escape``         skip both checks where the application tag is 0xFFFF
=====  =================  ====================================================

The format selects only the checks. A sector is 4,104 bytes on every port
whatever its format.

BIST start and readback
~~~~~~~~~~~~~~~~~~~~~~~

* A BIST start is held until every earlier read has left the host port and
  every earlier record has been sent. All five controllers then run March
  C- on all 36 macros at once, and packets behind the start take effect
  only after every controller is done. BIST overwrites every macro, and
  leaves no request state behind. The formats are kept.
* A readback is answered by one readback record with the register's value.

=========  ==================  ===============================================
register   name                value in the record's ``tdata``
=========  ==================  ===============================================
0          BIST status         ``[31:0]`` fail bit of each slice bank (bit
                               ``8k+b`` is bank ``b`` of slice ``k``),
                               ``[32]`` context A, ``[33]`` context B,
                               ``[34]`` merge macro 0, ``[35]`` merge macro
                               1, ``[64]`` done, ``[65]`` pass (done and no
                               fail bit)
1          formats             ``[4n+3:4n]`` format of namespace ``n``
2          dropped codewords   ``[16k+15:16k]`` codewords dropped by slice
                               ``k``, saturating at 0xFFFF
3 to 15    none                0
=========  ==================  ===============================================

BIST status reads 0 until the first BIST run after reset ends. The
dropped-codeword counters are cleared only by reset. A dropped codeword is
counted from its header beat, and a readback of register 2 counts every
codeword whose header was taken at least 3 cycles before the readback
packet is taken.

Host port
---------

The host port carries three kinds of burst, told apart by
``host_tuser[1:0]``. A burst is never interleaved with another, and
``host_tid`` and ``host_tuser`` are constant through it.

==============  ===================================================
``host_tuser``  meaning
==============  ===================================================
``[1:0]``       0 sector, 1 error record, 2 readback record
``[3:2]``       sector index in its page (sector bursts)
``[4]``         header seed error: a codeword of the sector is not from
                this page and codeword index
``[5]``         framing error in one of the sector's codewords
``[6]``         guard tag mismatch
``[7]``         reference tag mismatch
==============  ===================================================

* A sector is 129 beats. Beat ``i`` (0 to 127) carries sector bytes
  ``32i`` to ``32i+31`` with ``host_tkeep`` all ones. Beat 128 carries the
  PI in ``host_tdata[63:0]``, zero above, with ``host_tkeep`` = 0x000000FF
  and ``host_tlast`` = 1. ``host_tid`` is the request tag.
* An error record is one beat with ``host_tlast`` = 1, ``host_tkeep`` all
  ones, ``host_tid`` the request's tag and the rejected packet in
  ``host_tdata[95:0]``.
* A readback record is one beat with ``host_tlast`` = 1, ``host_tkeep`` all
  ones and ``host_tid`` the packet's tag.
* Status bits are 0 for records. Bits that no field names are 0.
* The seed and framing bits are reported for every sector. The guard and
  reference bits are set only where the sector's format asks for the
  check. Data is sent whatever the status.

Order on the host port:

* The sectors of one read leave in sector order.
* Reads of one slice leave in acceptance order. Between slices the order
  is free: sectors leave in the order in which they finished assembly.
* A record is sent between bursts. Its order against sectors of earlier
  reads is free, it leaves before every sector of a later read, and
  records leave in acceptance order.

Command port
------------

Each command asks the flash sequencer to read one codeword and return it
through decoder ``slice``.

=============  ==============================================================
``cmd_data``   field
=============  ==============================================================
``[31:0]``     page
``[45:32]``    column, 2,304 times the codeword index
``[61:46]``    tag, returned on ``dec<k>_tag``
``[63:62]``    reserved
=============  ==============================================================

=============  ==============================================================
tag bits       field
=============  ==============================================================
``[15:14]``    slice
``[13:11]``    slot (0 to 6)
``[10:8]``     codeword index
``[7:0]``      request tag
=============  ==============================================================

A read's codewords are commanded once each, in codeword order for each
slice, even where two sectors share one. The order between slices is
round-robin and otherwise free.

Decoder ports
-------------

A codeword is exactly 144 beats with ``dec<k>_last`` on beat 143. Beat 0
is the header, beats 1 to 129 the payload and beats 130 to 143 parity.
Codewords on one port do not interleave. The decoders return every
commanded codeword exactly once, in any order. A codeword may return from
the cycle after its command is taken. ``dec<k>_ready`` is high in every
cycle out of reset, BIST runs included. The header's bits ``[31:0]`` hold
the seed, which must equal ``page ^ (32'h01010101 * codeword)`` for the
page and codeword of the command. The other header bits are ignored.

The slice takes the tag from beat 0 and accepts the codeword only into a
slot that is waiting for exactly that request tag and codeword index. Every
other codeword is consumed at full rate and dropped, and counted:

* slot field 7, or a slot that is not waiting,
* a slot waiting for another tag or codeword (a stale or stray return),
* a second copy of a codeword whose slot is still filling or full.

For an accepted codeword:

* A seed mismatch sets the seed error of every sector that reads it.
* ``dec<k>_last`` on a beat other than 143 is a framing error. An early
  last ends the codeword there, even on its header beat, and words not
  received read as stale data. Beats after 143 up to ``dec<k>_last`` are
  dropped. A slot turns full only once its codeword has ended, so a
  framing error found in the parity beats still reaches every sector that
  reads it.
* Header and parity beats are dropped, and payload beats are written into
  the slot.

The slice field of the tag is not checked, since each decoder port is
wired to its own slice. A copy of a codeword that arrives after its read
has left, when a later read with the same tag has armed a slot for the same
codeword, cannot be told apart by its tag. It is taken, and the seed check
flags it when the two reads are for different pages. A stale copy of the
same page and codeword is reported by nothing.

Requests that meet on one resource
----------------------------------

=================================  ===========================================
case                               outcome
=================================  ===========================================
two sectors share a codeword       read once, kept until both sectors have
                                   read it, checked for each
a slice slot is reused             a slot is commanded again only after its
                                   release; the next codeword waits for the
                                   command, so returns of the old one drop
a merge slot is reused             the new sector's row ``r`` is written only
                                   after the host read has passed row ``r``,
                                   so a stalled host still gets the old data
read with a live tag               waits until the tag is free, with the
                                   stream behind it
set format behind a queued read    the read keeps the format it was accepted
                                   with, later reads get the new one
readback between reads             answered in order with other records, at
                                   a burst boundary
BIST start between reads           starts after every earlier read has left,
                                   later packets wait for done
traffic during BIST                packets wait behind the start; a codeword
                                   that arrives is dropped and counted
=================================  ===========================================

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, then through a pipelined reset tree to every unit. Every
control flop other than the synchronizer has a synchronous reset. Data
registers that are always written before they are read have none.

* ``rst_n`` must be held low for at least 16 cycles of the clock that runs
  (``clk``, or ``test_clk`` when ``test_mode`` is 1).
* Each ready goes low no later than the first cycle in which any logic
  behind it is in reset, and rises only after all of that logic has left
  reset. ``req_ready`` is cleared by the first rising edge of ``clk``
  after ``rst_n`` falls, and every ``dec<k>_ready`` by the third. A beat
  taken at an earlier edge is lost.
* ``host_tvalid`` and ``cmd_valid`` are cleared by the third rising edge
  after ``rst_n`` falls at the latest.
* After ``rst_n`` rises, every unit leaves reset in the same cycle, four
  cycles after the synchronizer releases, and ``req_ready`` and every
  ``dec<k>_ready`` rise one cycle later, if the port can take a beat.
* Reset clears every request, slot, entry, merge slot, live tag and format,
  and the BIST status. Beats in flight on any port are lost.
* The flash sequencer and the decoders must discard every outstanding
  command and partial codeword while ``rst_n`` is low. A return of a
  command issued before reset is dropped when it matches no waiting slot,
  but one that matches a slot of a new request with the same tag is taken
  as that request's data and reported by its seed check.
* Reset cuts any burst or command in flight. A host burst may end without
  ``host_tlast`` and a command may be withdrawn, so the host and the flash
  sequencer must be reset with the block or discard what was cut.
* ``rst_n`` must be asserted across any change of ``test_mode``.

Slice ports
-----------

``prx_slice`` is one hardened block placed four times. Its ports are
registered inside it.

======================  ====  =====  ========================================
port                    dir   bits   function
======================  ====  =====  ========================================
``clk``                 in    1      clock
``rst_n``               in    1      synchronous reset from a top flop
``dec_valid``           in    1      decoder port, as ``dec<k>_*``
``dec_ready``           out   1
``dec_data``            in    128
``dec_tag``             in    16
``dec_last``            in    1
``iss_valid``           in    1      message from the span calculator
``iss_kind``            in    1      0 descriptor, 1 slot
``iss_data``            in    64
``rel_entry``           out   1      the oldest entry was freed
``rel_slot_valid``      out   1      a slot was released
``rel_slot``            out   3
``rel_drop``            out   1      a codeword was dropped
``sec_valid``           out   1      sector beats to the merge
``sec_ready``           in    1      permits a beat two cycles later
``sec_data``            out   128
``sec_last``            out   1      beat 256 of a sector
``sec_tag``             out   8      request tag
``sec_sector``          out   2      sector index in its page
``sec_status``          out   5      see below, valid with ``sec_last``
``bist_start``          in    1      one-cycle start of March C-
``bist_done``           out   1      held until the next start or reset
``bist_fail``           out   8      one bit a bank, held with done
``scan_en``             in    1
``scan_in``             in    8
``scan_out``            out   8
======================  ====  =====  ========================================

Span messages
~~~~~~~~~~~~~

The span calculator keeps each slice's free entries and free slots from
``rel_*``. Entries are a ring: the first descriptor after reset takes entry
0, and each later one the next entry modulo ``TRACKER_ENTRIES``. A
descriptor may be sent only while an entry is free, and a slot message
only for a free slot and for entries that already hold their descriptors.

===================  =========================================================
descriptor bits      field
===================  =========================================================
``[7:0]``            request tag
``[9:8]``            sector index
``[13:10]``          format (bit 10 ``pi`` to bit 13 ``escape``)
``[45:14]``          expected reference tag
``[46]``             last sector of its read
===================  =========================================================

===================  =========================================================
slot message bits    field
===================  =========================================================
``[2:0]``            slot (0 to 6)
``[10:3]``           request tag
``[13:11]``          codeword index
``[45:14]``          page
``[50:46]``          entry that reads the codeword first
``[52:51]``          codeword's position in that entry's sector (0 to 2)
``[53]``             shared, so position 0 of the next entry reads it too
===================  =========================================================

A slot message makes the slot wait for its tag and codeword. The
codeword's command leaves no earlier than its slot message, because the
slice drops a codeword whose slot is not yet waiting. A slot is
released once every sector that reads it has passed its last read of the
slot through the macro, and it is cleared before ``rel_slot_valid``
reports it. ``rel_entry`` pulses once the last beat of the oldest entry's
sector has left on ``sec_*``. At most one slot and one entry are reported a
cycle.

Sector beats
~~~~~~~~~~~~

A sector is 257 beats. Beat ``j`` (0 to 255) carries sector bytes ``16j``
to ``16j+15``, and beat 256 (``sec_last``) carries the PI in
``sec_data[63:0]`` with zero above. ``sec_tag`` and ``sec_sector`` hold
through the sector. Sectors leave in descriptor order. ``sec_ready`` has
a latency of two cycles: the slice sends a beat in cycle ``t`` only if
``sec_ready`` was high in cycle ``t - 2``, and every beat sent is taken.

================  ===========================================================
``sec_status``    meaning
================  ===========================================================
``[0]``           seed error
``[1]``           framing error
``[2]``           guard tag mismatch
``[3]``           reference tag mismatch
``[4]``           last sector of its read
================  ===========================================================

From read grant to the beat at ``sec_*`` takes at most seven cycles, BIST
muxes included, while ``sec_ready`` stays high. A sector may start once the
slots of its first two codewords are full and the header of its third has
been accepted, so ``sec_valid`` can pause in mid-sector while its last
codeword arrives.
