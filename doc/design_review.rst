CUJAM-PRX design review
=======================

The plan was reviewed against the requirements and the locked limits by
reviewers who had no part in it. Each row gives the failing case that was
shown, its severity, the fix now in the plan or the reason for none, and the
testbench run (``+test=NAME``) or flow run that covers it. A second review
of the plan added rows S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Reserving slots for a whole sector fits two single-sector reads of
       sectors 1 to 3 in seven slots, so a slice turns two sectors in about
       1,097 cycles, 137 cycles a sector at the host against 129.
     - serious
     - Codewords are commanded one at a time in sector order whenever a
       slot is free, and a slot is released once its last read has passed
       the macro.
     - ``single600``: single-sector reads of sectors 1 to 3 at a fixed
       decoder latency setting of 600 cycles, figure
       ``single_sector_cycles`` at most 129
   * - R2
     - With "reads win", a realigner that resumes after a merge stall lands
       on the banks that the ingress has just moved to, the ingress FIFO
       fills and the decoder is held back while slots are free.
     - serious
     - The ingress wins a bank conflict whenever its FIFO holds two beats or
       more.
     - ``mergetoggle``: host acceptance toggled under continuous decoder
       traffic, every ``dec<k>_ready`` asserted to stay high
   * - R3
     - A merge slot given to a new sector while the host stalls mid-sector
       is overwritten ahead of the read, and the old sector leaves with new
       data and status.
     - serious
     - Row ``r`` of the new sector (PI and status as row 128) is written
       only after the read has passed row ``r``.
     - ``stalls``: random ``host_tready`` stalls and a 1,000-cycle stall
       mid-sector, checked byte for byte
   * - R4
     - A read of sector 3 with count 2 names codewords past the page, the
       codeword field wraps and the slice waits forever.
     - serious
     - A read must satisfy first + count at most 4. Any other read is
       answered by one error record and commands nothing.
     - ``shapes``: all 16 shapes, the six illegal ones answered by an error
       record, and counts 0 and 5 to 7
   * - R5
     - A set-format packet behind a queued read turns a check off for that
       read.
     - serious
     - A read copies its namespace's format into its context when it is
       accepted.
     - ``config``: a format change right behind a queued read, in both
       directions
   * - R6
     - Returns after a reset, slot field 7 and duplicate codewords are
       written wherever their tag points.
     - serious
     - A slot waits for one tag and codeword. Any other codeword is
       consumed, dropped and counted, and beats past 143 are dropped up to
       the last.
     - ``errors`` (slot field 7, duplicate, stray, short and long
       codewords) and ``reset`` (returns after reset)
   * - R7
     - Reusing a live tag rewrites its context and queue link, and the
       slice hangs.
     - serious
     - A 256-bit live vector. A read with a live tag waits with
       ``req_ready`` low until the tag is free.
     - ``config``: a read that reuses a live tag
   * - R8
     - ``scan_en`` held constant in every mode leaves its fan-out untimed.
     - serious
     - Shift mode holds only ``test_mode`` and times ``scan_en`` with a 2 ns
       budget on ``test_clk``.
     - ``signoff run --early`` at both levels, shift mode
   * - R9
     - The kit's SRAM models OR each write into the old word, so March C-
       fails on good memories and a reused slot reads corrupted data.
     - serious
     - Own plain-overwrite models named in ``[[macro]] model`` at both
       levels. Read-data flops load only after a read.
     - ``bist`` (all 36 macros pass) and every run, which reuses each slot
       many times
   * - R10
     - The macro registers its address, so grant to port is six cycles, not
       five.
     - minor
     - The plan counts six cycles and keeps the CRC beside the data.
     - An RTL assertion in the realigner (at most seven cycles), live in
       every run
   * - R11
     - The row of slices alone is 572 um, wider than the expected 570 um
       die.
     - minor
     - The die is planned at about 590 x 240 um.
     - Floorplan check
   * - R12
     - The order of merge slot grant and read was unstated, so a fixed
       priority could starve slice 3.
     - minor
     - Free slots go round-robin and complete slots leave in completion
       order.
     - ``workload``: every slice's sectors arrive
   * - R13
     - The application-tag escape reached no unit, so an escaped sector
       failed its guard check.
     - minor
     - The descriptor carries the format and its escape bit gates both
       checks.
     - ``errors``: escape with 0xFFFF, set and clear
   * - R14
     - A slice left reset two stages after a top flop of equal depth, so a
       descriptor could be lost.
     - minor
     - A unit leaves reset no earlier than the units it sends to.
     - ``reset``: an access in the first cycle after reset
   * - R15
     - The clock mux switches between unrelated clocks.
     - minor
     - ``rst_n`` must be asserted across any change of ``test_mode``.
     - Interface note. Not simulated.
   * - R16
     - The die's centre lies over slice 1, so the trunk cannot end there.
     - minor
     - The trunk runs along the north strip to a split above slices 1 and
       2.
     - Clock tree stage (not built yet)
   * - R17
     - The top's own cells and macros had no grid below M7.
     - minor
     - Rails, straps and macro grids in the north strip and the port-buffer
       strip.
     - Floorplan stage, ``signoff`` grid check
   * - R18
     - With the banks centred, the north band is too shallow for the
       tracker and realigner.
     - minor
     - The banks sit off-centre toward the south.
     - Floorplan check
   * - R19
     - A namespace without protection information had no defined framing.
     - minor
     - A sector is 4,104 bytes on every port. The format selects only the
       checks.
     - ``errors`` and ``config``
   * - R20
     - A codeword shared by two sectors is read by both, so one referenced
       bit is not enough.
     - minor
     - A slot counts its readers.
     - Protocol model, ``shapes`` and ``workload``
   * - R21
     - The BIST cycle count was not a locked target.
     - minor
     - The top's limits bound ``bench_bist_cycles`` to 19,999.
     - ``bist``
   * - R22
     - The locked cell counts are twice the estimates, so the size check
       admits three times the estimate.
     - not changed
     - They stay a ceiling, because synthesis settings alone move the count
       by about half. The README reports each level's count against its
       estimate.
     - Synthesis record in ``runs/``
   * - R23
     - The limits carry no crossing for ``rst_n``.
     - not changed
     - Crossings follow the implementation and stand in the project's own
       configuration.
     - ``signoff`` crossings check
   * - R24
     - The slice's port budgets are not in the plan.
     - not changed
     - They are derived in the plan and stand in the slice's own
       configuration.
     - Slice SDC, ``signoff`` timing at the slice
   * - S1
     - A codeword commanded before a reset returns after it, matches every
       field of a slot that a new read with the same tag now waits for, and
       is taken as that read's data, while the real one is dropped as a
       duplicate.
     - serious
     - The tag has no room for a reset epoch. The interface note now
       requires the sequencer and decoders to discard outstanding commands
       while ``rst_n`` is low, and the seed check reports a stale codeword
       of another page.
     - ``reset``: immediate reuse of tag and slot after reset, with the
       environment discarding outstanding work
   * - S2
     - The port budgets did not say where the neighbours' clock is aligned,
       so a 300 ps insertion either eats the host port's path or breaks
       hold in silicon.
     - serious
     - The external clock edge is the mean clock arrival at the port
       registers, within 30 ps at every corner. The SDC states budgets
       against it.
     - ``signoff`` timing (port skew at port registers)
   * - S3
     - The slice had no port budgets, so it could sign off with boundary
       paths that leave the top nothing.
     - serious
     - Budgets for every slice interface are derived in the plan and set in
       the slice's SDC and configuration.
     - ``signoff`` timing at the slice, flat timing
   * - S4
     - A pipelined reset tree puts a port's logic into reset a cycle before
       its ready flop, so a request is accepted and lost.
     - serious
     - Each ready flop is cleared by the synchronizer's output directly and
       by the deepest stage behind it, so it falls first and rises last.
     - ``reset``: transfers offered in every cycle around assertion

Review of the early start
-------------------------

The slice was changed to start reading a sector once its first two
codewords are in, and the change got the same review. Rows C1 to C11 are
its findings, on the change and on the plan as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - The middle codeword of three misses its last beat and swallows the
       third, which is then lost. The sector starts on its first two
       codewords and waits forever at the seam, holding a merge slot. Three
       such slices hold all three merge slots and the fourth slice stops.
     - serious
     - A sector also waits for the header of its third codeword, so a
       codeword that never comes holds no merge slot.
     - Tracker start rule. Not yet simulated as a case.
   * - C2
     - An entry reused from the ring could read a position through a slot
       binding left from its previous sector.
     - minor
     - Holds: a descriptor clears the entry's bindings, and an unbound
       position counts as empty.
     - ``stalls``, ``workload``
   * - C3
     - If a slot turned full when its last beat was accepted, a read could
       overtake the last writes still in the ingress FIFO.
     - minor
     - Holds: a slot turns full when the marker behind its last payload
       beat leaves the FIFO, after the last write.
     - ``errors`` (short codewords)
   * - C4
     - The decoder latency for which the rate holds was not stated.
     - minor
     - The plan gives 776 cycles as the fixed latency at which the average
       slot hold reaches seven slots. Near it the rate depends on the order
       of the sectors, and 739 cycles is the longest latency at which every
       random sequence measured 129.00 (400 of 400). At 762 cycles some
       measure up to 129.93.
     - ``single600``, and its copies at fixed latencies (bench run L1)
   * - C5
     - A reused merge slot's tag and status, written with the new sector's
       first beat, would change ``host_tid`` of the old burst mid-way.
     - minor
     - They count as row 128, written only after the old PI beat has left.
     - ``stalls``: ``host_tid`` and ``host_tuser`` checked on every beat
   * - C6
     - The merge sees more than two cycles from ``sec_ready`` to a beat.
     - minor
     - Stated in the plan (three cycles, since the sector buses have no top
       stage), and each merge input is sized for three.
     - ``mergetoggle``, ``stalls``
   * - C7
     - The minimum reset length's derivation subtracted the release time
       and ignored test mode.
     - minor
     - The plan bases 16 cycles on the neighbours' discard time and gives
       the release in edges. The length counts cycles of the clock that
       runs.
     - ``reset``
   * - C8
     - Reset cuts a host burst or a command with no rule for the
       neighbours.
     - minor
     - The interface note states that a burst or command may be cut and
       that the neighbours are reset with the block.
     - ``reset``
   * - C9
     - The meaning of the seed bit for a stale copy was not stated.
     - minor
     - The seed bit means a codeword not from this page and index. A stale
       copy of the same page is reported by nothing.
     - ``errors``
   * - C10
     - The output delay of ``dec<k>_ready`` was not stated.
     - minor
     - 330 ps, as the locked limits give for ``dec*``. Stated in the plan.
     - Top SDC
   * - C11
     - An illegal read with a live tag had no stated outcome.
     - minor
     - It is answered at once by an error record.
     - ``shapes``
