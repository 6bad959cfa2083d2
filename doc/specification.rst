Gardiner-RSF specification
==========================

Gardiner-RSF is one snoop filter slice of the server processor's I/O die.
The die carries four slices, one for each pair of DDR5 channels, and every
slice sees the coherent requests of all eight compute dies to the memory
behind its two channels. For each request the slice decides whether it can
go straight to the memory controller, to the one die that holds its 4 KB
region, or must go to the home agent, which resolves every request by
itself. The slice is one flat level, ``gardiner_rsf``, in ASAP7 at 1.1 GHz,
delivered in two revisions (``base`` and ``final``) on one outline, pin
placement and SRAM placement. What you see at the pins is specified in
"Gardiner-RSF interface". This document describes how the slice produces
it, where its parts are placed and how its sizes were derived.

Units and data flow
-------------------

A request enters on one of the four fabric channels, waits in that
channel's credit buffer and is steered by the hash of its region to one of
``NUM_BANKS`` banks. The bank reads the set, decides, writes the set back
and passes the request to the egress crossbar, which sends it on the
memory-controller, owner-forward or home-agent channel. The eviction engine
of each bank, or its victim buffer in the final revision, sends its
back-invalidates on the fourth output channel.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Contents
     - Cells (estimate)
   * - Ingress
     - 4
     - Credit buffer of 8 flits for each fabric channel, request decode,
       region hash
     - 9,000 for all four
   * - Steering
     - 1
     - A 4:1 round-robin arbiter for each bank, broadcast of the request
       fields to the banks
     - 4,000
   * - Bank
     - ``NUM_BANKS`` (4 to 8, planned 8)
     - Input queue of 2, lookup pipeline, tracker of 8 slots, eviction
       engine (victim buffer of 4 slots in the final revision), four
       ``fakeram_256x128`` and one ``fakeram7_256x32``
     - 6,700 each
   * - Egress
     - 4
     - An 8:1 round-robin arbiter with a first class of stalled and
       long-waiting banks, output buffer and credit counter for each
       destination
     - 11,000 for all four
   * - Registers
     - 1
     - AXI4-Lite slave on ``aclk``, enables and ECC counters in the ``clk``
       domain
     - 2,000

The estimates total 80,000 cells at eight banks and 53,000 at four, about a
third fewer. ``NUM_BANKS`` is the sizing parameter. The first synthesis
counts the cells, and ``NUM_BANKS`` is then set within 4 to 8 to come
nearest 80,000 cells and 40 SRAMs. The bank hash (exclusive OR of the
region's five bytes, modulo ``NUM_BANKS``) works for every value in that
range.

Bank pipeline
-------------

A bank starts at most one request every second cycle. Its SRAMs are
single-ported, so each request reads its set in its start cycle and writes
it back three cycles later, in a cycle in which no request starts. A start
never follows another in the next cycle, but the phase is not fixed,
because an idle bank starts a request as soon as it reaches the bank. The
table counts cycles from the one in which you see the flit at the
``reqN_`` pins, for a request that finds its bank idle. Each row names the
register that is loaded at the start of the cycle and the work done in the
cycle before.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register loaded
     - Work before it
   * - 0
     - (flit at the ``reqN_`` pins, 360 ps after the clock)
     -
   * - 1
     - Ingress register
     - Buffer write, opcode decode, region fold, credit count
   * - 2
     - Bank input register
     - Bank select, steering arbitration and broadcast, egress reservation
   * - 3
     - SRAM read
     - Set address to the five SRAMs of the bank
   * - 4
     - Corrected register
     - SEC-DED check and correction of the eight entries and the
       replacement word, same-set bypass
   * - 5
     - Decision register
     - Tag compare, tracker and eviction checks, destination, updated entry
       and replacement state
   * - 6
     - SRAM write, egress merge register
     - Encoding and ECC injection, first stage of the destination arbiter
   * - 7
     - Egress port register (flit at the ``mc_`` pins)
     - Second stage of the destination arbiter

An isolated direct request is therefore at the ``mc_`` pins in cycle 7, one
cycle inside the bound of 8. The spare cycle is kept for a register that
timing closure may need on the longest wires. The memory-controller channel
carries one flit a cycle, so direct requests that leave several banks in
one cycle go out one after another, and no design could meet the bound for
all of them. The bound is read as the latency of a request that meets no
other request or operation at its bank and no other flit on ``mc_``. The
testbench measures it on such requests and also reports the latencies under
load. An operation (the base's final write or the final revision's free
operation) can hold a later request for up to two cycles, as described
under Stall and bypass.

Entries and replacement words
-----------------------------

Each ``fakeram_256x128`` word holds two entries of one set. SRAM ``k`` (0 to
3) holds way ``2k`` in bits 63:0 and way ``2k+1`` in bits 127:64. The SRAM
address is the set.

.. list-table:: Entry (one 64-bit half-word)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - tag
     - Region bits 39:8, so the tag holds the full region.
   * - 39:32
     - presence
     - Bit ``d`` is set while die ``d`` may hold a line of the region.
   * - 42:40
     - owner
     - The die that allocated the region.
   * - 44:43
     - state
     - 0 free, 1 shared, 2 unique, 3 unused.
   * - 51:45
     - count
     - Lines that the dies hold, saturating at 127.
   * - 58:52
     - check
     - SEC-DED check bits over bits 51:0.
   * - 63:59
     - zero
     - Written as zero, ignored on read.

The ``fakeram7_256x32`` of the bank holds one replacement word for each
set.

.. list-table:: Replacement word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 6:0
     - pLRU
     - Tree pseudo-LRU state, as in "Gardiner-RSF interface", Replacement.
   * - 7
     - pending
     - The set has an eviction in progress.
   * - 10:8
     - victim way
     - The way under eviction while pending is set.
   * - 11
     - poison
     - The set had an uncorrectable error.
   * - 17:12
     - check
     - SEC-DED check bits over bits 11:0.
   * - 31:18
     - zero
     - Written as zero, ignored on read.

The pending flag and victim way are kept in the set itself, so a lookup
learns from its own read that its set is under eviction. The victim's
region and the pending allocation are kept in the eviction engine.

SEC-DED
~~~~~~~

Each entry is protected by 7 check bits over its 52 data bits, and the
replacement word by 6 check bits over its 12 data bits. The codes are
Hsiao codes, in which every column of the check matrix has odd weight, and
no check bit is inverted, so the all-zero word is a valid codeword. That
lets the SRAM clear write zeros, which read as a free entry and an empty
replacement word. Any single-bit error in a codeword is corrected, and any
double-bit error is detected. The check matrices are defined once, in the
RTL package ``rsf_secded_pkg``. When you write SRAM contents by backdoor in
the testbench, encode them with those matrices.

A write-back always writes both entries of the SRAM word, as corrected, so a
correctable error in the partner entry is scrubbed by any operation on the
set. An entry with an uncorrectable error is never re-encoded. It is written
back with its stored bits, so the error stays visible, and the set is
poisoned. A replacement word with an uncorrectable error is re-encoded with
poison set, because poison must be recorded in that word. Its other fields
are not used again for that set.

Decisions
---------

The decision for each case of opcode, hit and eviction state is given in
"Gardiner-RSF interface", Decisions. The filter must be exact whenever it
routes away from home: every line that a die caches belongs to a tracked
region, a tracked region's presence covers every die that holds its lines,
and no direct request reaches memory ahead of a write to its line that is
still on its way through home. The rules below follow from that.

A write-back that goes to home leaves presence and count as they are. The
slice cannot see when home writes memory, so a region freed by such a
write-back could be allocated again by another die's read, which would go
direct and overtake the write in home. Only clean drops and direct
write-backs count a region down, and the bank orders direct write-backs on
the memory-controller channel with its other direct requests. The count is
then too high for a while, which is safe and costs only an earlier eviction.

For the same reason a die issues no request for a line while its own
write-back of that line is outstanding, and a write-back through home
completes only when home has written memory. Otherwise the die's own reread
would find presence holding only itself and go direct, ahead of its
write-back.

Clean drops go on to home after the bank's decision, and home completes
them to the die. A die acknowledges a back-invalidate only when it holds no
line of the region and every request that it has sent for the region,
drops included, has completed. A drop that was still in the ingress buffer
when its die acknowledged could otherwise reach the bank after the region
had been freed and allocated again by another die, and count the new entry
down to zero while that die holds a line.

Once an eviction has started, reads of the victim region go to home marked
no-allocate and add no die to the victim. The die uses such a fill once and
does not cache it, so it holds no line of the region that the filter
doesn't know about. Because no die is added, the set of back-invalidates is
fixed when the eviction starts, and one round of them always ends the
eviction. A die that reread the victim after each back-invalidate could
otherwise keep the eviction running without end.

Home answers a no-allocate ``READ_UNIQUE`` with a retry. A die that stored
into a use-once unique fill would hold modified data of a region that the
filter doesn't track. For the same reason a unique fill that arrives for a
region after its back-invalidate is written back before the die
acknowledges.

Between a back-invalidate and its acknowledgement, a die sends no request
for the region other than the write-backs and clean drops that empty its
lines, and a retried read waits for the acknowledgement. A read of the
victim during its eviction goes to home no-allocate, and a ``READ_UNIQUE``
is retried. A die that sent the retry again before it acknowledged would
always have a request outstanding, which forbids the acknowledgement, and
the eviction would never end. In the final revision four such regions would
hold all four slots. The rule is the same in both revisions.

Back-invalidates carry the bank and the victim slot, and each
acknowledgement carries the die, the bank and the slot. Several banks can
evict regions held by the same die, and each acknowledgement must reach the
engine that is waiting for it.

A miss to a full set never waits for the eviction that it starts. It becomes
the engine's pending allocation and goes on as a miss, and a miss that finds
the engine busy goes to home marked no-allocate. Because no request waits
for an eviction, a die's write-back never waits behind the eviction that
waits for it.

The owner-forward partner is assumed to answer a forwarded read from its own
copy, or to pass it to home when it holds no copy of that line. Presence is
kept per region, so a forwarded read often finds no copy of its line.

Tracker
-------

Each bank has a tracker of 8 slots. A direct request takes the lowest free
slot in its decision cycle, and its slot number and bank form the completion
tag in the route field. The memory-controller completion with that tag
frees the slot. With every slot taken, a request that would go direct goes
to home instead.

The tracker check is single-cycle. A slot written at the end of one decision
cycle is compared in the next cycle, both by the eviction engine's drain
check and by the next decision. The comparators (8 regions of 40 bits) read
the slot registers directly and are never registered, because a registered
compare would let an eviction send back-invalidates ahead of the direct
request decided just before it. This compare sits in the decision stage's
budget and is one of its longest paths.

Eviction engine
---------------

Each bank has one eviction engine. It is started by a read that misses in a
full set while it is idle, and it then works through these steps:

1. Mark the set pending with the pseudo-LRU victim way, and take the miss as
   the pending allocation (region, presence of the requester, owner,
   state and a count of 1).
2. Wait until no tracker slot holds a direct request to the victim region.
   Every direct request to the victim then has completed at memory before
   any back-invalidate goes out.
3. Send one back-invalidate to each die of the victim's presence, lowest die
   first, as ``binv_`` credits allow.
4. Collect the acknowledgements. The engine keeps one bit for each die that
   it is waiting for.
5. Request a start slot and run the final write as an operation through the
   bank pipeline.

The final write reads the set like a request, takes the same-set bypass
from the request ahead of it and is seen by the requests behind it through
the same bypass. That is why the engine enters the pipeline as an operation
rather than writing the SRAM on its own: every lookup that read the set
before it is already decided, and none can write an old copy of the set over
the engine's result. The write puts the pending allocation into the victim's
way, or leaves the way free if the pending count has fallen to zero, points
the pseudo-LRU away from the way and clears the pending flag. Only the
engine frees the victim's way. A victim is never freed by its count while
its set is pending.

Reads of the pending allocation go to home, add their requester to the
pending presence and count one line, so the region's holders are all
tracked when it is written. If the set is poisoned while the eviction runs,
the engine still sends and collects its back-invalidates, and its final
write clears only the pending flag. Every request to a poisoned set goes to
home, so the pending allocation need not be written.

Victim buffer (final revision)
------------------------------

In the final revision each bank has a victim buffer of four slots (0 to 3)
in place of the eviction engine. A read that misses in a full set moves the
pseudo-LRU victim's entry out of its way into a free slot, and the new
region takes the way in the same decision. A write-back that misses moves
nothing. The bank therefore has no pending allocation, and up to four
evictions run in it at once. A slot keeps its entry until the free
operation that follows its last acknowledgement, and a read that hits the
slot restores the entry into the set instead of going to home. The
pending flag and victim way of the replacement word are never set in this
revision and are written as zero. The pseudo-LRU and poison bits are used as
in the base. The findings cited below are those of the final revision's
two reviews in "Gardiner-RSF design review".

Slots
~~~~~

.. list-table:: Slot fields
   :header-rows: 1

   * - Field
     - Bits
     - Description
   * - region
     - 40
     - Tag and set of the victim.
   * - owner, state, count
     - 3, 2, 7
     - Taken from the victim's entry.
   * - ``unacked``
     - 8
     - Dies whose back-invalidate has not been acknowledged. Loaded with the
       victim's presence at entry, and used as the slot's presence.
   * - next die
     - 4
     - The lowest die that may still be sent a back-invalidate, 0 at
       launch and 8 once every die of ``unacked`` has been sent one. The
       dies of ``unacked`` from it upwards are the dies still to send.
   * - ``busy``, ``launched``, ``restored``
     - 3
     - Slot state, as below. A slot is ``collected`` when it has launched,
       has no die left to send and its ``unacked`` is empty; that state is
       decoded from the others and not stored.

.. list-table:: Slot states
   :header-rows: 1

   * - State
     - Bits
     - Meaning
   * - free
     - ``busy`` clear
     - The slot can take a victim.
   * - waiting
     - ``busy``, ``launched`` clear
     - Direct requests to the region are draining. No back-invalidate has
       been sent.
   * - sending
     - ``launched``, ``collected`` clear
     - Back-invalidates are going out, or acknowledgements are outstanding.
   * - collected
     - ``collected``
     - Every die has acknowledged, and the slot waits for a free operation.

``restored`` can be set in the sending and collected states. It takes the
slot out of the buffer compare and changes nothing else.

Only the entry fields (region, owner, state and count) are clock-gated, one
``rsf_clock_gate`` for each slot, and they are loaded when a victim enters.
They need no reset, because a slot with ``busy`` clear is never read. The
control bits, ``unacked``, the next die and the rows of the drain matrix
change on acknowledgements, sends, launch, cancel and free, so they are
ungated registers with the synchronous reset.

Entry and restore
~~~~~~~~~~~~~~~~~

Every lookup compares its region with each busy slot whose ``restored`` bit
is clear. The compare is registered in the corrected stage, because the
lookup's region is known from its start, and the decision stage sees a 4-bit
hit vector. The slot bits that the compare reads change only at decisions,
which are at least two cycles apart, so the registered hit is exact at the
decision. A region is in at most one way of its set or in one slot of that
compare, never both, so a lookup is a set hit, a buffer hit or a miss. The
decisions for each case are listed in "Gardiner-RSF interface", Decisions.

A victim enters the buffer when a read misses in a full set, or hits the
buffer for a full set, and a slot is free. It takes the lowest slot that was
free before the decision. A slot that the same decision cancels becomes free
for the next decision. With all four slots busy, the read goes to home
marked no-allocate and changes nothing. It never waits for a slot, because a
wait would bring back the deadlock of the base's finding 4 through die rule
1 (finding 20).

Only reads restore. A write-back or clean drop that hits the buffer goes to
home and changes nothing (finding 15). By die rule 1, a die that holds a
modified line of the victim writes it back before it acknowledges, so that
write-back always hits the slot. If it restored the victim, the restore
would evict another region of the set into a second slot, whose own
write-backs would restore it in turn, and one miss could back-invalidate
four live regions.

A restore writes the slot's tag, owner and state into a way of the set
(state unique after ``READ_UNIQUE``), with the count plus one and the
presence ``unacked`` plus the requester. A count of 127 stays 127. The read
then goes where a hit with that presence goes, and the restored way is
touched in the pseudo-LRU. The presence leaves out every die that has
acknowledged (finding 18). Such a die holds no line of the region and has no
request for it in flight (die rule 1), so it need not be tracked. Had the
restore kept the victim's whole presence, every later read of the region by
the restorer would go to home until the next eviction, although no other die
held a line. The count rises by one even in a collected slot, where no die
holds a line any more. Such a restore is rare, because the slot is about to
be freed, and a count that is too high is safe and only delays the region's
release until its next eviction. One rule for the count keeps the restore
simple (finding 28).

A restore before the slot's launch cancels the eviction, and the slot is
free after that decision. When the restore and the launch fall in the same
cycle, the cancel wins and the launch is suppressed, so the slot never sends
a back-invalidate. Without the cancel, a victim that its holder keeps
reading goes direct on every restore, the tracker always holds one of those
reads, and the slot never drains. Two such regions in one set would hold all
four slots for ever (finding 16). A restore after the launch sets
``restored``. The slot goes on sending and collecting and is freed by its
free operation as usual, but it leaves the compare at once, so a second read
of the region hits the set and cannot restore a second copy (finding 21).

The pseudo-LRU victim of a later miss can be a region that was restored
after launch and whose old slot is still busy. The region then enters a
second slot and has back-invalidates open from two slots at once (finding
22). The slot number in the ``binv_`` flit and in ``binv_cpl_`` tells them
apart, and each slot counts only acknowledgements with its own number.

Drain check and launch
~~~~~~~~~~~~~~~~~~~~~~

The drain check keeps the base's single set of eight 40-bit comparators a
bank (finding 17). A victim enters its slot at the decision, with the
decision register (cycle 5 of the bank pipeline table). In that cycle the
comparators match the slot's region against the valid tracker slots. The
result, less any tracker slot that an ``mc_cpl_`` completion releases in the
same cycle, is loaded into the slot's row of a 4 by 8 bit matrix, one bit
for each tracker slot, at the end of the cycle. Every ``mc_cpl_``
completion clears its tracker slot's column in all four rows. A waiting slot
launches in the first later cycle in which its row is all zero.

Rows are set only by the entry compare, and this still keeps the
single-cycle rule for buffer hits. A direct request is allocated in the
tracker at its decision and is in the tracker from the next cycle on. The
victim's entry decision is a request for another region, so every direct
request to the victim was decided earlier and is in the tracker when the
entry compare runs. After the entry, no decision allocates a direct request
to the region while its slot is waiting: a read that hits the buffer
restores it, which cancels the wait, and every other request that hits the
buffer goes to home. Once the slot has launched, a read of the restored
region can go direct again, but draining no longer matters for that slot.
Each slot's drain test is then an OR of eight bits. The pipeline model
checks as an invariant that no slot launches while a tracker slot holds a
direct request to its region.

At launch the next die is set to 0. A bank sends at most one
back-invalidate a cycle, from its lowest slot with a die to send, lowest die
first within the slot, as ``binv_`` credits allow. The flit is the base's,
with the slot number in bits 69:68. An acknowledgement with the bank, slot
and die of an outstanding back-invalidate clears that die in ``unacked``.
Any other acknowledgement is ignored. A launched slot that has sent every
back-invalidate and whose ``unacked`` is empty becomes collected.

Free operation and the acknowledgement order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A collected slot is freed by a free operation, which enters the bank
pipeline as the base's final operation does and follows the base's ``ahead``
rule. The operation is armed when a collected slot is waiting and no free
operation is armed, and it takes a snapshot of the collected slots then.
Requests already queued at the bank when the operation is armed start first.
Once they have started, the operation starts in the bank's next free start
cycle, ahead of every later request. It needs no room in the output queue,
because it sends nothing, and no place in the input queue. At its decision
it frees every slot in its snapshot. A second operation can be armed only
once the first has started, and slots collected in between wait for it.

The operation reads and writes back the set of the lowest slot that it
frees. It checks the set like any operation. A single-bit error is
scrubbed, and a new uncorrectable error in the set or its replacement word
poisons the set and counts once in ``ECC_UNCORRECTED``. Apart from that the
set is written back as it was read, and the slots are freed in either
case.

A slot freed at its last acknowledgement would break the acknowledgement
order of "Gardiner-RSF interface", Completions (finding 19). An
acknowledgement and a read of the region at the pins in the same cycle, with
the bank otherwise idle, must see the read decided first and restore the
region. Freed at once, the slot would be gone before the read's decision,
and the read would miss. With the free operation the base's order holds
unchanged. For a read of a buffered region, decided before the
acknowledgement means a buffer hit and a restore, and decided after it means
a miss. Both are exact, because every die of a collected slot has
acknowledged and holds no line of the region. A restore of a collected slot
is allowed and gives the requester alone as presence.

Every acknowledgement, the last or not, also takes its die out of
``unacked``, and a restore takes the mask as it stands at its decision. The
restored presence then holds the die or not, depending on where the
acknowledgement falls. Both are exact, and the interface gives the window in
which either can happen.

Errors, enables and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry with an uncorrectable error never enters the buffer. The error
poisons its set, and the request that found it goes to home and changes
nothing, so no eviction starts. Nor does an entry leave the buffer into a
poisoned set, because a read that hits the buffer for a poisoned set goes to
home and restores nothing. Slots whose set is poisoned while they are busy
run to their end and are freed as usual. A correctable error in the victim
is corrected in the corrected register, so the slot takes the corrected
entry. The slot registers have no check bits, like every other register.

While ``CTRL.FILTER_VALID`` is clear every request goes to home, but reads
still allocate, restore and start evictions as they do while it is set. A
cleared ``DIRECT_EN`` or ``FORWARD_EN`` only changes destinations, restores
included. Busy slots run to their end unchanged when the enables,
``FILTER_VALID`` or ``RESTORE_DIS`` change.

``STATUS.EVICTING`` is 1 while any slot of any bank is busy.

A core reset (``rst_n``) empties every slot, the matrix and the free
operation's state, synchronously like the rest of the bank. Back-invalidates
not yet sent are dropped with the rest of the traffic. The acknowledgements
still owed to the old slots are made by the dies, not by the link partner,
so the link reset alone does not drop them. A late one could carry the bank
and slot of a new victim that its die holds, and would clear that die in the
new slot while the die still held lines of the region. Die rule 6 prevents
this, as described under Core reset alone (finding 23). An acknowledgement
that matches no busy slot after the reset is ignored. An AXI4-Lite reset
(``aresetn``) alone does not touch the slots.

Restores disabled
~~~~~~~~~~~~~~~~~

The final revision has ``CTRL.RESTORE_DIS``, bit 3 of ``CTRL``, read-write
with reset 0. While it is set, every read that hits the victim buffer in a
set that is not poisoned goes to home with the no-allocate bit set and
changes nothing, in all three buffer-hit rows of the decision table. A read
into a poisoned set goes to home without the no-allocate bit, as with the
bit clear. That is safe, because the poison lasts until the SRAM clear after
the next core reset, and every request to the set goes to home until then.
The logic is small: one register in the register block, one register and
two changed terms in each bank, and one read-back bit. In the base revision,
bit 3 is reserved and reads 0. Release 1.3 added the bit to the final
revision by a metal-only change, whose scripts run at commit ``88c3a05``.
The final revision now carries it in its RTL and is laid out from it.

The bit disables, and resets to 0, because of the software of release 1.2.
That software writes ``CTRL`` = 0x7, with bit 3 clear, after every reset. An
enable with reset value 1 would be cleared by that write, and the final
revision would stop restoring without being asked to (finding L2). With the
disable, old software keeps the restores, and software that wants them off
sets the bit in each ``CTRL`` write.

The bit is a register of ``rsf_core_regs`` beside ``FILTER_VALID`` and the
enables, with the synchronous core reset to 0, and is loaded from write data
bit 3 when a ``CTRL`` write fires with strobe 0. ``rsf_regs`` reads it back
in bit 3. Each bank holds its own copy, ``restore_dis_q``, loaded from the
core register at every ``clk`` edge. The copy gives the wire from the
register block to the eight banks a whole cycle, so the decision stage,
already one of the longest, takes no extra wire. It needs no reset, because
the core register is held at 0 through the whole core reset, and the copy
is therefore 0 from the second clock edge of any reset, long before the
first decision after the SRAM clear. An AXI4-Lite reset alone does not
touch either register.

The decision gates two terms in ``rsf_bank_decision``. ``buffer_read`` is a
read that hits the buffer in a set that is not poisoned.

.. code-block:: systemverilog

   restore     = buffer_read & (~set_full | slot_free) & ~restore_dis;
   no_allocate = <the final's term> | (buffer_read & restore_dis);

With ``restore`` clear, a buffer hit sets none of ``evict``, ``install`` and
the direct terms, so no way, slot, pseudo-LRU bit or tracker slot changes,
and the read goes to home. Gating ``restore`` alone would not do. The
final's ``no_allocate`` term needs a full set with no free slot, so in the
rows with a free way or a free slot the read would go to home with the bit
clear, and the requester would cache the fill. The region is tracked only
by its slot, so once the slot is freed no way and no slot holds it, and a
later read by another die misses and goes direct while the requester holds
lines (finding L1). Nothing else changes. Write-backs and clean drops never
restore, and launch, send, collect, free, cancel and the drain matrix are
untouched, so busy slots run to their end and a cancel already decided
stands.

The new value reaches the decisions as follows, counted in ``clk`` edges
from the ``aclk`` edge at which ``rsf_regs`` commits the write. The two
clocks are synchronous and every second ``clk`` edge is an ``aclk`` edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0 (``aclk``)
     - The commit flips ``write_toggle`` and sets ``write_committed``.
       ``toggle_seen`` takes the old toggle at this edge, so ``write_fire``
       and ``write_ctrl`` are high in the cycle that follows.
   * - 1
     - The core register takes the new value. The other ``CTRL`` bits are
       read by the decisions from here.
   * - 2 (``aclk``)
     - ``axi_bvalid`` rises, and the bank copies take the new value.
   * - 3
     - The first decision made with the new value is loaded into the
       decision register.

Call B the ``clk`` cycle that starts at edge 2, the cycle in which
``axi_bvalid`` rises. Every decision made in cycle B or later uses the new
value and every earlier one the old value, so the bound is 0 ``clk`` cycles
from ``axi_bvalid`` at the decision stage. An isolated read at the
``reqN_`` pins in cycle t has its buffer compare in cycle t+3 and its
decision in cycle t+4, so it takes the new value from t = B-4 on. The
interface's rule that a request at the pins from cycle B on sees the new
value therefore holds with four cycles to spare, and a read at the pins in
cycle B-5 or earlier that waits behind others may see either value. The
compare reads no ``CTRL`` bit, so a write that falls between a read's compare
and its decision changes only which value that decision takes.

The core register and the eight bank copies are scan flops in the ``clk``
chains like every other register. The testbench's cases for the bit decide
a buffer hit with the bit set in banks 0 and 2 to 7, and the random run of
the final revision toggles the bit under traffic to every bank. The mutants
of the bit's logic (``make mutants-restore-dis``) run in CI on the final
revision.

Area
~~~~

The final revision must fit the frozen outline at 58%. The core less the
SRAMs is 78,781.8 - 47,752.3 = 31,029.5 um\ :sup:`2`, and 58% of it is
17,997 um\ :sup:`2` of scan-inserted cells. That is 1,272 um\ :sup:`2`
(7.6%) over the base's 16,724.8 um\ :sup:`2` (53.90%), or about 160
um\ :sup:`2` a bank for the whole change. The base's synthesized and
scan-inserted areas give about 0.4 um\ :sup:`2` for a scan-inserted flop.

.. list-table:: Area of the change in one bank
   :header-rows: 1

   * - Item
     - um\ :sup:`2` (estimate)
   * - Four slots of 72 bits and the 4 by 8 bit matrix, about 320 flops
     - 130
   * - Base eviction engine removed, about 120 flops
     - -50
   * - Buffer compare, four 40-bit comparators
     - 26
   * - 4:1 select of the slot onto ``binv_``, 4:1 select of the 52 restore
       bits, matrix set and clear, acknowledgement decode, capture of owner,
       state and count, four clock gates, the free operation's snapshot
     - 42
   * - Changed decision logic
     - 12
   * - Total
     - 160

The changed decisions get only about 12 um\ :sup:`2`, so the estimate cannot
show that the change fits. The cell count and area of the final revision's
first synthesis against the base's decide (finding 29). The design keeps the
entry fields in clock-gated registers, uses ``unacked`` as the slot's
presence, and has no comparator beyond the buffer compare and the shared
drain check. Four drain checks built the base's way would have needed 24
more 40-bit comparators a bank, about 1,230 um\ :sup:`2` in all (finding
17). Synthesized cells must also stay under about 110,000, the size that
sign-off fits in one level, against the base's 100,753.

Stall and bypass
----------------

The same-set bypass and the egress reservation are the only bypass and the
only stall of a request in the bank. Beside them, two orderings hold a
request back without stalling the bank. The base's final write and the
final revision's free operation take the bank's next free start cycle once
the requests queued ahead of them have started, so a request that arrives
after the operation is armed can wait up to two cycles behind it. In the
final revision a cancel by a restore wins over the slot's launch in the same
cycle and suppresses it.

A request started two cycles after another one to the same set reads the set
before the other's write-back. In place of the SRAM's read data it takes
its predecessor's encoded write data, with the flips of an armed
``ECC_INJECT`` included, and passes it through its own SEC-DED check into
its corrected register. The follower therefore corrects or detects an
injected error, and counts it, as the next read of the set would. With the
bypass, a stream of requests to one region runs at the bank's full rate.
A request four or more cycles behind reads the written set from the SRAM.

Each bank has one output queue in decision order. A bank starts a request
only while its output queue has a free place for every request that it has
in flight, including the one that it starts. A destination without credits
therefore stops the banks that feed it, the bank input queues fill, steering
stops taking flits from ingress, and the fabric runs out of credits. No
accepted request is ever dropped.

Errors, enables and counters
----------------------------

A correctable error is corrected in the corrected register and scrubbed by
the write-back. An uncorrectable error in an entry of the set, or in its
replacement word, poisons the set, and the request that found it goes to
home and changes nothing. Every later request to the set does the same
until the SRAM clear after the next core reset, which is the only way to
remove poison.

The enables (``CTRL.DIRECT_EN``, ``CTRL.FORWARD_EN``) and
``CTRL.FILTER_VALID`` live in the ``clk`` domain and are read by every
decision. In the final revision ``CTRL.RESTORE_DIS`` lives there too, and
the decisions read it through each bank's copy, as described under Restores
disabled.
The ECC counters also count in the ``clk`` domain. In one cycle each
counter adds the number of banks that flagged an operation, so errors
in several banks in one cycle are all counted. The AXI side reads the
counters as a timed path. The two clocks are synchronous, and all bits of a
counter are captured on the same ``aclk`` edge from one ``clk`` register
state, so a read is never torn and needs no synchronizer.

An armed ``ECC_INJECT`` flips its bit (or two adjacent bits) in the encoded
write data of the next SRAM write of its bank, which can be a request, the
base's final write or a free operation. How you aim it at one set is given
in "Gardiner-RSF interface", Registers. ``TARGET`` selects the half
word of SRAM ``way / 2``, or the replacement word. ``ARM`` clears in the
cycle of that write. Injected errors are stored like real ones, so the next
request to the set corrects or detects them, whether it reads the SRAM or
takes the same-set bypass.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Source
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - Core clock port
   * - ``aclk``
     - 1.818 ns (550 MHz)
     - 10 ns
     - ``clk`` divided by two outside the slice, rising edges aligned with
       every second ``clk`` edge

The divider is outside the slice, so ``aclk`` is constrained as a clock at
its own pin with its phase at the boundary, and the AXI port's budgets are
taken against it. The two clocks are synchronous. Every path between them
is a timed path, and there is no synchronizer between them. A path from
``clk`` to ``aclk`` can be launched on a ``clk`` edge that falls between two
``aclk`` edges, so it is timed in one ``clk`` period. The clock trees of
``clk`` and ``aclk`` are built and balanced together, because their skew
comes off every crossing path.

Clock gates with a test enable sit in front of the bank pipeline register
groups. They are held open while a core reset is asserted, because the
registers behind them use synchronous resets.

Clock trees
~~~~~~~~~~~

Each clock has its own tree of SLVT buffers, built with a skew bound of
25 ps. The ``aclk`` tree, with its 87 registers, is much shorter than the
``clk`` tree, so a chain of buffers at the ``aclk`` pin delays it until the
mean register arrivals of the two clocks agree within about 20 ps.

Port registers are the registers that a timed path of the functional mode
joins to a port. They are the registers that a data, completion, credit or
AXI4-Lite input reaches, and those that reach an output, the last register
of each scan chain included through its ``scan_out``. The resets'
synchronizers are not port registers, because their inputs are asynchronous
and have no input delay. ``scan_en`` and the scan inputs reach no register
in the functional mode, where ``scan_en`` is held at 0 and keeps every scan
multiplexer on its data input. The port budgets count from the mean register arrival, so the
port registers must stay close to it: sign-off allows 5% of the period
(45.5 ps for ``clk``).

The SRAMs are clocked early on purpose. Each ``fakeram`` input needs 50 ps of
hold (55 ps with the 10% derate on the typical-only view), and its clock to
output is 218 ps. Clocked with the registers, every one of the about 4,700
SRAM inputs would need delay cells. Instead, each SRAM clock pin gets a
buffer of its own, fed from an ungated ``clk`` tree net that arrives about
100 ps before the mean register. The write paths give up that time, which
their short register-to-pin wiring can spare, and the read paths through the
SEC-DED decoder gain it. In the base the SRAM clocks are never taken behind
a clock gate, and the chip enables alone decide when an SRAM works. The final
revision gates them, as described below. How early each SRAM is clocked is
measured on the routed design by the clock report.

SRAM clock gates (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``fakeram`` views charge 1.345 pJ on each clock edge whether the chip
enable is set or not, and the final revision gates each SRAM clock off in the
cycles in which its chip enable is clear. The workload run's power window
holds random traffic in two parts, at 2.0 and then about 2.4 requests a
cycle, in which every bank works in about half of the cycles or more (a
start and its write-back for each request), and then the four
single-region streams, which load only the odd banks.

Every SRAM has a clock gate of its own (``gen_entry_sram[k].u_clock_gate``
and ``u_repl_clock_gate`` in each bank, 40 in all), an ICG cell behind the
``rsf_clock_gate`` wrapper. The gate takes the place of the SRAM's own clock
buffer in the early-clock scheme above. It is placed 2 um outside the
SRAM's edge next to the clock pin, so the gated net is a few micrometres
long, and its enable and test enable stay out of the channel's mouth, where
the SRAM nets turn into the band. One gate for each
bank was not chosen, because a bank's replacement SRAM stands in the
replacement tile, away from its four entry SRAMs, and a shared gated net
would have to be balanced across tiers.

The gate's enable is the bank's SRAM request, the term that also drives the
chip enables of the bank's five SRAMs through their wrappers:

.. list-table::
   :header-rows: 1

   * - Term
     - Asserted in a cycle in which
     - Registers it is decoded from
   * - Start
     - A request or the free operation starts and reads its set
     - ``clear_done``, ``stage1_valid``, ``stage3_valid``, the input queue's
       head valid, the output queue's count, the victim buffer's free
       request and ``ahead``
   * - Write-back
     - The write three cycles after a start
     - ``stage3_valid``
   * - Clear
     - The SRAM clear after a core reset writes one set
     - ``clearing`` and the synchronized core reset

Every one of these registers is clocked by ``clk`` at the mean register
arrival, so the gate, the chip enables, the addresses and the write data
change together, once a cycle. An SRAM is clocked in exactly the cycles in
which its chip enable is set, so it stores and reads the same words as in
the base. A request that starts in the first cycle after its bank was idle
decodes its start from registers of the cycle before, so its gate opens for
that cycle's edge like its chip enable. A request that takes the same-set
bypass still starts, reads its set and opens the gate, and the read data
that it does not use is the only work lost. A start never falls in a
write-back cycle, because ``stage3_valid`` is part of the start term.

The read output of a stopped SRAM keeps its last word, where the SRAM models
of the simulations drive it unknown on an edge with the chip enable clear.
The bank uses the read data only in the cycle after its read edge, when the
corrected registers load behind their own gate, which opens on
``stage1_valid``. The simulations of both revisions use SRAM models that
replace the addressed word on a write. The installed model of the PDK ORs
the new data into the word and is not used.

The RTL's gate cell (ICGx2, LVT) would take 85 ps at SS into the 25 fF SRAM
clock pin, against 36 ps for the base's buffer. The flow therefore gives
each SRAM gate the SLVT x5 cell, which takes about 43 ps and has the same
2.2 fF clock input. A leaf net of the tree spans up to 90 um, and its far
pins arrive well after its driver, so each gate is tapped at the nearest
ungated ``clk`` tree pin that itself arrives about 135 ps before the mean
register at SS. Each gate is fed by a BUFx4 of its own placed at that pin,
so that the tree net carries one small input and no branch. Hung on the tree
directly, a gate brought its clock pin and a branch of up to 70 um to the
net and slowed every register below it. Six gates on one BUFx4 net made
those registers 40 ps later than the mean at SS and set the port-register
skew at 41 ps in release 1.1. The buffer takes about 15 ps, which the
earlier taps make up, so the SRAM clock pins arrive about as early as the
base's. The clock report measures each SRAM's lead on the routed design at
SS and FF.

The SRAM inputs are launched from the mean register, so each has a hold
margin of the lead plus the launching register's clock to output, less the
55 ps that the view asks, the 8 ps of hold uncertainty and the derate on the
clock paths. The margin is smallest at FF, where the lead shrinks with the
buffers and the SRAM's hold does not. The hold repair after global routing
adds delay to every SRAM input that still misses. The read data arrives
218 ps after the early edge.

The enable is timed by the gate's own setup check against its clock pin,
which is the lead and the gate's delay ahead of the mean register. Its
budget is the period less that time, less the ICG's setup (about 50 ps for
a rising enable at SS), the setup uncertainty and the derate, about 680 ps
in all, and the decode of the terms above fits in it. The launching
registers change the enable while the gate's clock is high and its latch is
closed, and the hold check at the gate has the whole lead as margin.

The gate's test enable is ``scan_en``. In scan shift every SRAM gate is
open, and the wrappers hold the chip enables off, so each SRAM is clocked
but idle. In capture the gate follows its enable, which is decoded from the
scanned state like the chip enable.

Unlike the register gates, the SRAM gates are not held open during a core
reset, because the SRAMs have no reset of their own. The first reset edge
clears ``clear_done`` and the stage valids, and the clear term is held off
while the reset is asserted, so from the second cycle of the reset every
SRAM clock is stopped. In the first cycle an operation already in flight may
still read or write its set, as in the base, and the clear overwrites that
set afterwards. Once the core logic has left reset, the clear term opens
every gate for the 256 cycles of the SRAM clear, and ``STATUS.CLEAR_DONE`` rises
after the last of them. An AXI4-Lite reset does not touch the gates.

Resets
------

Both resets are active low and asynchronous at the pin. Each passes through
a two-flop synchronizer in its own clock domain, and every register then
has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
Two more flops behind the synchronizer of ``rst_n`` hold the core reset two
``clk`` cycles longer, so the core logic enters and leaves reset four to
five ``clk`` cycles after ``rst_n`` changes. The AXI4-Lite logic enters and
leaves reset two to three ``aclk`` cycles after ``aresetn`` changes. What
each reset does at the pins is given in "Gardiner-RSF interface", Clocks and
resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Every ``clk`` register, the SRAMs afterwards
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - The AXI4-Lite port

The minimum of ``rst_n`` is derived as follows. The first synchronizer flop
can go metastable on the first edge after the pin falls and on the first
edge after it rises, so 8 cycles at the pin give the core logic at least 6
cycles of reset. The two delay flops move both ends of the reset alike and
do not shorten it. One cycle resets every ``clk`` register, the pipelines,
trackers, credit counters and engines included, because the resets are
synchronous and the clock gates are open. The AXI4-Lite port sees the core
reset through a pending flag, which is high from the second synchronizer
flop until the delayed reset ends. The flag is two cycles longer than the
core reset, so even one cycle of core reset gives it an ``aclk`` edge. The
pin must therefore be low for one cycle lost at each end and one cycle of
reset, 3 cycles in all, and 8 give a margin of 5. The 8 ``clk`` cycles equal
the 4 ``aclk`` cycles of ``aresetn`` in time, so one reset pulse can serve
both pins.

The minimum of ``aresetn`` follows in the same way. One ``aclk`` cycle can
be lost at each end of the pulse in its synchronizer, and one cycle resets
every ``aclk`` register, so 3 cycles are needed and 4 give a margin of 1.
The ``aclk`` registers hold no handshake that waits on the core, because a
register access is a timed transfer that completes in fixed time. An
abandoned transfer therefore leaves no handshake behind in the ``clk``
domain. The core side writes a register half an ``aclk`` cycle before
``axi_bvalid`` rises, so an abandoned write may or may not have changed
it.

The AXI4-Lite port closes before the core logic enters reset. An ``aclk``
register of ``rsf_regs`` (``port_open``) takes the inverse of the pending
flag at every ``aclk`` edge, and ``axi_awready``, ``axi_wready``,
``axi_arready`` and the commit of a write are gated with it. The flag rises
two ``clk`` cycles ahead of the delayed core reset, so the register falls at
an ``aclk`` edge before the first ``clk`` edge at which the core logic is in
reset. It rises again at the first ``aclk`` edge after the core reset has
ended. No ready is therefore high at a ``clk`` edge at which the core logic
is in reset, and a transfer offered during the reset waits until the port
opens.

A write is committed one ``aclk`` cycle after the later of its address and
data is taken, and only while the port is open. A write that was committed
before the port closed is answered ``OKAY``, and the core reset then clears
its register like every other. A write whose address or data is held in the
port when it closes is marked void (``write_void``). It changes no register,
and it is answered ``SLVERR`` once the port is open again and both halves
have been taken. A read whose address was taken before the port closed is
answered as usual. The ``clk`` and ``aclk`` edges at which all this happens
are given in "Gardiner-RSF interface", Clocks and resets.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset drops all traffic in the slice and clears the filter. Once the
core logic has left reset, every bank writes all-zero words into its five
SRAMs, one set a cycle, for 256 cycles. This removes every entry, pending
flag and poison flag. ``STATUS.CLEAR_DONE`` then rises, and only then does
ingress return its credits, so no request meets a bank that is still
clearing.

``rst_n`` must be applied together with the link reset of the partner on
every channel. The partners reset their credit counts and drop every
completion that they owe the slice, so no credit or stale completion from
before the reset reaches the cleared state. Acknowledgements of
back-invalidates are made by the dies, so each die also discards every
back-invalidate that it received before the link reset ended and never
acknowledges it (die rule 6). Otherwise a late acknowledgement could clear
its die in an eviction started after the reset with the same bank and slot,
which in the base is always slot 0. Completions and credits that reach the
slice while its core logic is in reset are ignored. An output channel's
partner may return its first credit from the tenth ``clk`` cycle after
``rst_n`` rises, once the core logic has left reset at the fifth (sixth)
edge.

The reset also clears ``CTRL.FILTER_VALID``. The dies may still hold lines
that the cleared filter doesn't know about, so every request goes to home
until software sets the bit again. While it is clear, reads still allocate,
add presence and count, so the regions that the dies take after the reset
are tracked. Write-backs and clean drops change nothing, because they may
belong to lines taken before the reset.

Software takes the slice back into use with the steps of "Gardiner-RSF
interface", Clocks and resets, Bring-up after a core reset, the last of
which sets ``FILTER_VALID`` again.

AXI4-Lite reset alone, and both together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AXI4-Lite reset resets the port only. Requests keep flowing, and the
registers keep their values because they live in the ``clk`` domain. When
both resets are asserted, each does what it does alone. The port takes a
transfer only once its own logic is out of reset and ``port_open`` has risen
after the core reset, whichever comes last.

Scan
----

The slice has 16 scan chains. Chains 0 to 14 hold the ``clk`` registers and
chain 15 the ``aclk`` registers, so no chain mixes clocks. The ``clk``
registers are spread evenly over their 15 chains, and each synchronizer's
flops are on a chain of their own clock. Scan flops are swapped in after the
floorplan and stitched by location after the first global placement. While
``scan_en`` is high, the SRAM wrappers hold their chip enables off and the
clock gates are open. Shift runs at 100 MHz on both clocks, and the scan
ports have 40% of the shift clock period as input and output delay.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle whose height is 1.2 times its width. Utilization is
the standard-cell area of the scan-inserted netlist over the core area less
the SRAM footprints. The outline is fixed at RTL freeze so that the base
revision lands at 54%, and the final revision then lands at 58%. Only this
reading of utilization makes the two figures agree with the cell estimates,
since 54% times 86,000 / 80,000 is 58%. The outline never grows after it is
fixed.

The outline was frozen at RTL freeze from the base revision's scan-inserted
standard-cell area of 16,724.8 um\ :sup:`2` and the 47,752.3 um\ :sup:`2` of
the 40 SRAMs, on the 0.054 um site and 0.27 um row grid.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Value
   * - Core
     - 256.176 um x 307.530 um (78,781.8 um\ :sup:`2`), height over width 1.2005
   * - Die
     - 258.336 um x 309.690 um (80,004.1 um\ :sup:`2`), 1.08 um on each side of the core
   * - Base utilization at freeze
     - 53.90%

SRAM placement
~~~~~~~~~~~~~~

The SRAMs have all their pins on the left edge on M4 and block M1 to M4.
They stand in three tiers, each 84 um high (one ``fakeram_256x128``). Each
tier holds six mirrored pairs (MY, then R0), so that the two SRAMs of a pair
face one channel of about 7 um between them. The channel holds the SRAM
interface registers and the SEC-DED logic. Pairs stand back to back with no
gap.

.. list-table::
   :header-rows: 1

   * - Tier
     - West to east
   * - North
     - Banks 5, 6 and 7, two pairs each
   * - Middle
     - Ingress strip, bank 3, replacement tile, bank 4
   * - South
     - Banks 0, 1 and 2, two pairs each

The replacement tile holds the eight ``fakeram7_256x32``, stacked two high
in two mirrored pairs, so that every bank is at most one tile from its
replacement SRAM. The strip at the west end of the middle tier holds the
ingress buffers beside the fabric pins.

Horizontal bands between the tiers, and one along the south edge, hold the
lookup, tracker and eviction logic of the banks beside them and carry the
steering broadcast and the egress merge. The port registers of ``ofw_`` and
``binv_`` sit at the west ends of the bands, and those of ``mc_`` and
``ha_`` at the east ends. The trial floorplan sets the channel, band and
region sizes from the placed cell area of each group, and leaves room beside
each bank's tracker and eviction logic for the final revision.

Pins and routing layers
~~~~~~~~~~~~~~~~~~~~~~~

The fabric, owner-forward and back-invalidate channels are on the west
edge, the memory-controller and home-agent channels on the east edge, and
AXI4-Lite, clocks, resets and scan on the south edge. West and east pins are
on M4 and M6, grouped by channel in front of the middle tier and the bands,
because M4 is blocked in front of an SRAM. South pins are on M5. Signals
route on M2 to M7, and vertical routing blockages on M7 take one third of
its tracks over the core for the parent's die-to-die buses. The blockages
run from the south to the north die edge. The pins by side
and layer, and the M7 bands, are listed in "Gardiner-RSF integration notes".

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails under the cell rows, M5 straps that also reach
the SRAMs' M4 supply pins, M6 straps, and M7 straps outside the reserved
bands. The M7 straps are the supply pins. The parent feeds them where its M8
straps cross them, and the IR analysis uses only those crossings as sources.
The static IR-drop limit of 3% on each rail is the slice's own share, from
those points down.

Spare cells (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision is the one that goes forward, so its layout carries
clusters of spare cells. A functional fix found after its base layers are
fixed can then be made by changing the metal and via layers alone. The spares
serve no function at release, and the base revision has none.

The mix in each cluster is chosen for the changes that the control logic is
most likely to need: a new or changed register bit with its reset value and
its read-back path, a changed decision term in a bank, and one more register
stage on a control signal. Every register of the design is a rising-edge
scan flop with a synchronous reset made by a gate in front of its data
input, so the flop is of that kind and a NOR or NAND makes its reset.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
     - Typical use
   * - Flip-flop
     - ``SDFHx1``
     - 1
     - New register bit or pipeline stage
   * - NAND
     - ``NAND2x2``
     - 1
     - Decision term, synchronous reset to 1
   * - NOR
     - ``NOR2x2``
     - 1
     - Decision term, synchronous reset to 0
   * - AOI
     - ``AOI21x1``
     - 1
     - Read-back multiplexer, enable merge
   * - OAI
     - ``OAI21x1``
     - 1
     - Inverted term of the same kinds
   * - Inverter
     - ``INVx2``
     - 2
     - Polarity change, with the AOI and OAI
   * - Buffer
     - ``BUFx4``
     - 1
     - Repeater on a long reconnection
   * - XOR
     - ``XOR2x2``
     - 1
     - Compare bit, parity or ECC term
   * - Tie high
     - ``TIEHIx1``
     - 1
     - Constant 1 for a new register's reset value or an enable
   * - Tie low
     - ``TIELOx1``
     - 1
     - Holds the cluster's inputs, and gives a constant 0

Every spare is LVT, the threshold of most of the design's logic. A threshold
cannot be changed later without new base layers, and LVT keeps the spares
out of the SLVT share and its leakage. Each kind has the x2 drive where the
kit offers one, so that a spare drives its new wire at about 0.5 ps/um at SS.
The kit has the AOI21 and OAI21 at x1 at most.

Reach of a cluster
^^^^^^^^^^^^^^^^^^

Every logic cell outside the SRAM channels has a spare of every kind within
12 um (Manhattan, centre to centre). That covers the register block, each
bank's decision, tracker and victim buffer, the ingress and the egress,
wherever the placer puts them. The reach keeps the wires of a change short.

A change that takes a spare connects the net that it changes to the spare
and the spare's output back to the loads. Both wires are about as long as
the distance to the cluster. At SS the design's common x1 LVT driver slows by
0.89 ps/um of extra wire, the x2 spares by 0.45 to 0.55 ps/um, and the wire
itself adds 0.0028 ps/um\ :sup:`2` times the square of its length (32 ohm/um
and 0.173 fF/um). With the 5% derate, the wire to a spare 12 um away adds
18.9 ps. The spare's own delay comes on top: 13 to 20 ps for a NAND2 or NOR2
at SS, and the clusters hold no AND or OR, so a change of polarity takes a
second cell. A cut of one net through an inverter and a NOR2 therefore costs
about 40 ps at SS, twice the setup margin of +19.9 ps that the final
revision had in release 1.2. The metal-only change of release 1.3 measured
31 to 54 ps a cut where both spares lay within 10 um, and 75 to 110 ps where
one lay 17 to 35 um away (run record "Layout A1: CTRL.RESTORE_DIS in
metal"). A change must therefore cut where the routed final has that slack,
and never on the worst paths.

Clusters stay out of the SRAM channels and out of their mouths, where the
SRAM nets turn into the bands and the global route's overflow lies. The
SRAMs' keep-outs (0.54 um beside, 1.08 um above and below) bound both: a
channel is the gap between the keep-outs of two facing SRAMs, and its mouth
is that gap widened by 1 um on each side, reaching 4 um from the keep-outs
into the band. No spare cell reaches into either. The channel cells (SRAM interface registers and SEC-DED logic) are
therefore reached from the clusters beside the mouths, and the deepest of
them, about 42 um into an 84 um channel, have a spare of every kind within
60 um. A change there adds about 111 ps at SS, so it must go on a path with
that much slack, or use the cluster's buffer as a repeater. The read paths
from the SRAMs into the corrected registers have the least slack and are the
ones that such a change must avoid.

Layout and count
^^^^^^^^^^^^^^^^

The placement stage finds the bands, the strips at the ends of the tiers, the
ingress region, the channels and their mouths from the placed SRAMs and
their keep-outs, then lays a lattice of cluster centres over every band and
strip. Each region gets the number of rows, and the spacing along them, that
keeps every point of it within 10.4 um of a centre (the 12 um reach less
1.6 um for the cluster's own width), with the fewest clusters. Where a row of
centres crosses a mouth, the centres beside it stand at the mouth's edges.
The 11 cells of a cluster stand in two adjacent rows, 2.5 um wide, at fixed
places.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Clusters
     - 208
   * - Spare cells
     - 2,288
   * - Spare cell area
     - 282.0 um\ :sup:`2`, 1.57% of the scan-inserted standard-cell area
   * - Utilization, scan-inserted netlist
     - 57.84%
   * - Utilization, scan-inserted netlist and spares
     - 58.75%

The spares cost 0.91 points of utilization, within the 1 to 2% of cell
area that blocks of this kind keep.

How the spares are held
^^^^^^^^^^^^^^^^^^^^^^^

The clusters are placed before the timing-driven placement, as fixed cells
with the placer, the repairs and the clock tree working around them. Every
input of a cluster but the flop's clock, the flop's scan enable and scan
input included, is tied low through the cluster's own ``TIELOx1``. The
outputs are left open. The spares are added after the scan chains are
stitched, so they are in no chain. Every spare is named ``spare_NNN_KIND``
(``spare_017_nand``, with ``inv0`` and ``inv1`` for the two inverters) and
its tie net ``spare_NNN_tie``. Cells and tie nets are marked do-not-touch,
so that no repair, resizing, buffering or removal step of the flow changes
them. The flops are marked once the clock tree is built, because the tree
builder stops on a do-not-touch sink.

The flop's clock pin is on ``clk`` from the placement on, so the clock tree
builds a leaf to it like to any register. Sign-off wants a clock at every
register clock pin. A
change that uses the flop therefore connects its data input and its output
and leaves the tree as it is. Its data input is held low, so the flop never
changes state, and it draws only the power of its clocked pin (about
0.29 mW for the 208 by the power check on the workload). A flop that must join a gated
register group moves its clock pin from its leaf to that group's gate
output, which adds one sink there.

The sign-off command sees the spares as follows (as its logic and closing
help describe). Its structure check counts them as cells of the final
netlist with constant inputs and no loads. Its equivalence check compares
the final netlist with the synthesized one register by register, and the
spare flops drive nothing that it compares. Its power check gives the gates
leakage alone, because none of their inputs switches. Its placement check
sees fixed, legal cells, and its clock checks see 208 more registers on the
``clk`` tree. A later metal-only change is judged by the ``frozen`` check
with the base layers kept, and by equivalence against the changed RTL.

Sizes and margins
-----------------

SRAM area and core
~~~~~~~~~~~~~~~~~~

A ``fakeram_256x128`` is 16.72 um by 84 um (1,404 um\ :sup:`2`) and a
``fakeram7_256x32`` is 8.36 um by 42 um (351 um\ :sup:`2`). Eight banks use
32 and 8 of them, 40 SRAMs with 47,750 um\ :sup:`2` in all. The estimate of
80,000 cells takes about 15,000 um\ :sup:`2`. At 54% the cells need 27,800
um\ :sup:`2` beside the SRAMs, so the core is about 75,550 um\ :sup:`2`, or
251 um by 301 um at 1:1.2. The SRAM tiers need the width set out below, so
the core is taken as about 252 um by 302 um until the trial synthesis gives
the cell area.

.. list-table::
   :header-rows: 1

   * - Item
     - Width
     - Derivation
   * - Pair of ``fakeram_256x128`` with its channel
     - 40.4 um
     - 2 x 16.72 + 7
   * - Bank tile (two pairs)
     - 80.9 um
     - 2 x 40.4
   * - South or north tier
     - 242.6 um
     - 3 bank tiles, about 9 um of the core width left at the ends
   * - Replacement tile
     - 47.4 um
     - 2 x (2 x 8.36 + 7)
   * - Middle tier
     - 209.2 um
     - Two bank tiles and the replacement tile
   * - Ingress strip
     - about 38 um
     - West of the middle tier, leaving about 5 um at its east end

The ingress holds 4,096 buffer flops among its 9,000 cells, about 1,700
um\ :sup:`2`, which at 54% fill 37 um of an 84 um tier. A bank's 6,700
cells take about 1,260 um\ :sup:`2`, or 2,330 um\ :sup:`2` at 54%, against
2,230 um\ :sup:`2` in its two channels and its share of a 13 um band, so
the banks also take part of the spare width at the tier ends. The
three tiers take 252 um of the height, which leaves about 50 um for the
south band, the two bands between the tiers (about 13 um each) and about
11 um along the north edge that the trial floorplan gives to the band that
needs it.

Timing budget of each stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The period is 909 ps with 27 ps of setup uncertainty and 5% OCV, taken here
as about 45 ps a stage. An LVT flop at the slow corner has about 75 ps from
clock to output and 15 ps of setup. The SRAM has 218 ps from clock to
output and 50 ps of setup, with 10% added because its model is typical
only. Every figure that rests on the SRAM's timing is therefore an
estimate.

.. list-table::
   :header-rows: 1

   * - Stage (cycle)
     - Fixed costs
     - Left for logic and wire
     - Main load
   * - Fabric pin to ingress register (0)
     - 360 ps input delay, setup
     - 460 ps
     - Decode and region fold beside the west pins
   * - Ingress to bank input register (1)
     - Clock to output, setup
     - 745 ps
     - Arbitration and broadcast over up to about 350 um
   * - Bank input register to SRAM (2)
     - Clock to output, 55 ps SRAM setup
     - 705 ps
     - Set address from the band into the channels
   * - SRAM to corrected register (3)
     - 240 ps SRAM clock to output, setup
     - 580 ps
     - SEC-DED of eight entries and the replacement word, bypass select
   * - Corrected to decision register (4)
     - Clock to output, setup
     - 745 ps
     - Eight tag compares, eight tracker compares, destination, new entry
   * - Decision register to SRAM and egress merge (5)
     - Clock to output, 55 ps SRAM setup
     - 705 ps
     - Encoding and injection, first arbiter stage
   * - Egress merge to egress port register (6)
     - Clock to output, setup
     - 745 ps
     - Second arbiter stage, wire to the band end
   * - Egress port register to pin (7)
     - Clock to output, 450 ps output delay east (360 ps west)
     - 310 ps east, 400 ps west
     - Wire from the band end to the pin

The clock tree's insertion delay adds to the input stage and comes off the
output stage, which is why the port registers sit at the ends of the bands,
next to their pins.

Throughput, tracker and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank starts one request every two cycles, so eight banks could start
four a cycle. The slice is specified to sustain ``NUM_BANKS``/4 requests a
cycle (2.0 at eight banks) with at most half of them to one destination.
At exactly half, that destination's channel must carry a flit in every
cycle, which its one flit a cycle allows with nothing to spare. Four
streams to single regions in four banks also reach 2.0, because the
same-set bypass keeps each of those banks at its full rate.

The bank hash spreads random regions evenly only on average. From cycle to
cycle one bank gets more than its share, its output queue fills with
flits for a busy destination, and its next request then waits at its input
until one of them leaves. With plain round-robin arbitration such a bank
is served no sooner than the others, so it decides nothing for a few
cycles, and a destination that takes half of the traffic runs dry in about
1% of the cycles (1.975 to 1.982 requests a cycle on random regions).
Each destination's arbiter therefore offers its grant first to the banks
whose output queue is full while a request waits at their input
(``out_urgent``), and to any head that has waited 15 cycles. The second
rule bounds the wait of a bank that is not stalled, because the stalled
ones could otherwise keep the grant. Among the first class, and among all
banks when the first class is empty, the grant goes round in turn.

The workload run measures these cases on random regions from four channels
at full credit. In its first part half of the requests are made as direct
requests, a quarter forwarded and a quarter to home, and the memory
controller completes each direct request 6 cycles after it leaves, so no
tracker fills and exactly half of the requests leave on ``mc_``. ``mc_``
then carries a flit in every cycle of the 4,000-cycle window on seed 1, which
is the whole of 2.0 requests a cycle at exactly half. In its second part the
memory model completes direct requests in 40 cycles, and the run measures
2.39 to 2.42 requests a cycle (``requests_per_cycle``).

The slice falls short when two destinations each take half. The third part
(``workload_two_half``) numbers its requests over the four channels
together. In every cycle it visits the channels in order and gives each one
with fewer than two requests waiting the next request. Even requests go to
home with an opcode outside the table, and odd ones are write-backs of
regions that no die holds, which go direct. Every bank's output queue is
one FIFO in decision order, so a bank whose head is for one destination
holds its flits for the other. ``mc_`` idles in exactly the cycles that come
two after one in which no bank's head is for ``mc_``. On seed 1 of this part
run alone after the bring-up (``+workload_part=turns``), all eight heads
were for ``ha_`` in 37 of the 61 idle cycles, and in the other 24 some banks
had no decided flit. The three output ports then carry 1.98000 requests a
cycle on seed 1 of the workload run, and 1.96875 at the lowest of seeds 1 to
128, in the whole run and in the part run alone (mean 1.980). The fourth part
(``workload_half_turns``) sends half of the requests to ``mc_`` alone, in the
turns write-back, forwarded read of a region that one other die holds alone,
write-back and opcode outside the table. ``mc_`` idles there in up to 9 of
the 4,000 window cycles, and with the first part's mix in up to 6, on other
seeds than seed 1. A queue for each destination in every bank would mend
both, and the final's 58% budget on the frozen outline has no room for its
multiplexers, so the miss is listed with these figures. The third part
fails below the listed rate and the fourth above the listed idle cycles.

At 2.0 requests a cycle each bank decides 0.25 requests a cycle on average,
of which at most half, 0.125 a cycle, go direct. A tracker slot is held
from the decision to the completion, so 8 slots carry 0.125 a cycle for
completions of up to 64 cycles. Random steering gives a bank more than its
share for a while, and with completions in 40 cycles full trackers send
about 18% of the direct requests to home, where they are resolved as any
other request. ``mc_`` then takes about 41% of the requests at the ports
and home about 34%.

The SRAM power at full activity is 2.5 mW for each ``fakeram_256x128`` and
0.8 mW for each ``fakeram7_256x32``, 86.4 mW at eight banks. The power of
the standard cells is set by the activity of the workload run.

Protocol models
---------------

The decision rules are model-checked in Murphi before the bank RTL is
written, and ``make model`` runs the two models. ``rsf_messages`` models the
messages between the dies, the slice, home and memory, with home and the
memory controller as separate unordered paths to memory, ingress as a
queue and acknowledgements on an unqueued path. ``rsf_pipeline`` models one
bank cycle by cycle with its tables, tracker, eviction engine, same-set
bypass and egress reservation, and no other stall or bypass. Both check
ownership, data, order and deadlock at the smallest size at which requests
collide. Both were run with ``make model`` on the models of commit
``a01752e``, in which they are unchanged since ``5481cc9``, and their
results, with the variants that take each fix out, are in "Protocol models",
Results. The final revision's models, ``rsf_messages_final`` and
``rsf_pipeline_final``, hold the victim buffer. They were run in the same
``make model`` and are described in "Protocol models", Final revision.

Both final models take ``CTRL.RESTORE_DIS`` as an input that can change
before any decision, with the gating of ``restore`` and ``no_allocate`` as
the RTL has it. Every property of the final models holds with it. A variant
that gates ``restore`` alone fails in both models, because a requester
caches a fill of a region that only a slot tracks (finding L1). The models
do not hold the core register, the bank copies or the AXI4-Lite write. A
free input delayed by a register is still free, so the copy's lag adds no
behaviour, and the cycle from which a write applies, derived under
Restores disabled, is checked by the testbench instead. "Protocol models",
Restores disabled, gives what the models show, what they leave out and how
the input was modelled.

Revisions
---------

The slice is delivered in two revisions, ``base`` and ``final``. Both are
laid out from their own RTL on one outline, pin placement and SRAM
placement, which are frozen, and the final revision must keep them exactly.
Everything else may be rebuilt for the final.

Each revision has its own design description. ``design-base.json`` lists the
base's files, and ``design-final.json`` the same list with seven files
replaced by the final's own versions in ``rtl/final/``:

.. list-table::
   :header-rows: 1

   * - Module
     - Base
     - Final
   * - ``gardiner_rsf``
     - ``rtl/gardiner_rsf.sv``
     - ``rtl/final/gardiner_rsf.sv``
   * - ``rsf_regs``
     - ``rtl/rsf_regs.sv``
     - ``rtl/final/rsf_regs.sv``
   * - ``rsf_core_regs``
     - ``rtl/rsf_core_regs.sv``
     - ``rtl/final/rsf_core_regs.sv``
   * - ``rsf_bank``
     - ``rtl/rsf_bank.sv``
     - ``rtl/final/rsf_bank.sv``
   * - ``rsf_bank_decision``
     - ``rtl/rsf_bank_decision.sv``
     - ``rtl/final/rsf_bank_decision.sv``
   * - ``rsf_tracker``
     - ``rtl/rsf_tracker.sv``
     - ``rtl/final/rsf_tracker.sv``
   * - ``rsf_evict_engine`` (base), ``rsf_victim_buffer`` (final)
     - ``rtl/rsf_evict_engine.sv``
     - ``rtl/final/rsf_victim_buffer.sv``

The final's top, register port and core registers differ from the base's
only in ``CTRL.RESTORE_DIS``. Every other unit is shared. You select the
revision with ``make REVISION=final`` (the default is ``base``), and the
sign-off configuration takes it as its ``revision`` variable. The testbench
files are shared too. ``design-final.json`` passes the testbench the defines
``RSF_REVISION_FINAL`` and ``RSF_RESTORE_DIS`` (value 1 each), and without
them the testbench checks the base.

The victim slot field of ``binv_`` and ``binv_cpl_`` exists in both
revisions and is always 0 in the base. In the final revision a slot is used
again only after its free operation, which follows its last
acknowledgement, even if its entry was restored before that.
