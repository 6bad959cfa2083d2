Gardiner-RSF interface
======================

Gardiner-RSF is one snoop filter slice of the I/O die. You see it as four
request channels from the fabric, four output channels (memory controller,
owner forward, home agent and back-invalidate), two completion inputs, an
AXI4-Lite register port and the clock, reset and scan pins. This page gives
everything that can be seen at those pins, so that you can verify the slice
from it. The top module is ``gardiner_rsf`` and its one sizing parameter is
``NUM_BANKS`` (4 to 8, default 8).

The slice comes in two revisions with the same pins. In the base revision a
read that misses in a full set starts the bank's single eviction engine. In
the final revision it moves the victim into a victim buffer of four slots,
from which a later read can restore it. Everything on this page holds for
both revisions, except where a row or paragraph is marked as the base's or
the final's.

The final revision also has ``CTRL.RESTORE_DIS``, which turns the restores
off.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 0.909 ns in the functional mode and 10 ns in scan shift.
   * - ``aclk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two outside the slice. Its rising
       edges coincide with every second rising edge of ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. It must stay low for
       at least 8 ``clk`` cycles.
   * - ``aresetn``
     - in
     - AXI4-Lite reset, active low, asynchronous at the pin. It must stay low
       for at least 4 ``aclk`` cycles.

Both resets are synchronized inside the slice. The AXI4-Lite logic enters
and leaves reset two to three ``aclk`` cycles after ``aresetn`` changes. The
core reset is held two ``clk`` cycles longer than its synchronizer needs, so
the core logic enters and leaves reset four to five ``clk`` cycles after
``rst_n`` changes. You can assert and release either reset at any time,
alone or together with the other. At power-on, apply both resets.

A core reset (``rst_n``) does the following:

* every request, decision, queued output flit, credit count, tracker slot and
  eviction is dropped, and in the final revision every victim buffer slot is
  emptied;
* ``CTRL.FILTER_VALID`` is cleared, the enables return to 1 and, in the
  final revision, ``CTRL.RESTORE_DIS`` is cleared;
* the ECC counters and ``ECC_INJECT`` are cleared;
* once the core logic has left reset, every bank clears its SRAMs, which
  takes 256 cycles, and ``STATUS.CLEAR_DONE`` then rises;
* after the clear, each request channel gets its 8 credits back, one a cycle.

``rst_n`` must be applied together with the link reset of the partner on
every channel. The partners reset their credit counts and drop every
completion that they owe the slice, and the compute dies discard the
back-invalidates that they received before the link reset ended (die rule
6). An output channel's partner may return its first credit from the tenth
``clk`` cycle after ``rst_n`` rises. Completions and credits that reach the
slice while its core logic is in reset are ignored.

An AXI4-Lite reset (``aresetn``) resets the AXI4-Lite port only. A transfer
in progress is abandoned, and the registers keep their values because they
live in the core domain. Requests keep flowing. A register write is certain
to have taken effect only once its ``axi_bvalid`` has risen, so a write that
the reset abandons may or may not have changed its register. Software
therefore writes ``CTRL`` again after an AXI4-Lite reset that may have cut a
write short.

The AXI4-Lite port takes no transfer while the core logic is in reset. Count
``clk`` edges from the first one after ``rst_n`` falls. The core logic is in
reset from the fifth edge, or from the sixth if the first flop of the
synchronizer goes metastable. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are low at every ``aclk`` edge from that edge until the core
reset has ended, and the port can still take a transfer at an ``aclk`` edge
up to the fourth (fifth) ``clk`` edge. Counting again from the first ``clk``
edge after ``rst_n`` rises, the core logic leaves reset at the fifth (sixth)
edge, and the readies return at the first ``aclk`` edge from the seventh
(eighth). A transfer offered during the reset waits for that edge, and a
write taken then is committed as usual.

A write is committed to its register only while the port is open. One whose
address and data have both been taken by the second (third) ``clk`` edge
after ``rst_n`` falls is committed before the core logic enters reset and
gets ``OKAY``, and the reset then clears its register like every other. A
write whose address or data is held in the port when the port closes
changes no register and gets ``SLVERR`` once the port is open again. Its
``axi_bvalid`` rises one ``aclk`` cycle after the first edge at which the
readies are high again or, if one half is only taken then or later, with
the usual timing of a write. A read
whose address was taken before the port closed is answered as usual, with
the register values of the cycle in which it is answered.

While the AXI4-Lite logic is in reset, its outputs are low.

Bring-up after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

You take the slice back into use after a core reset in this order:

1. Apply ``rst_n`` for at least 8 ``clk`` cycles, together with the
   partners' link reset.
2. Poll ``STATUS`` until ``CLEAR_DONE`` is 1.
3. Write ``CTRL`` with ``FILTER_VALID`` clear and the enables as wanted
   (0x6 for both enables). In the final revision, set ``RESTORE_DIS`` in this
   write as well (0xE) if restores are to stay off.
4. Make every compute die write back and drop every line of this slice's
   memory, and wait until all those write-backs and drops have completed.
5. Write the same value with ``FILTER_VALID`` set (0x7, or 0xF in the final
   revision with restores off).

Every request goes to home until step 5. Requests that reach the pins from
the cycle in which the ``axi_bvalid`` of step 5 rises see the filter as
valid. In the final revision, step 3 keeps restores off through the flush.
``RESTORE_DIS`` is 0 after every core reset, and it reaches the decisions
one cycle after ``FILTER_VALID`` does (Restores disabled). If it were first
set in step 5, the slice would restore through the whole flush, and a read
that waits at its bank could still be decided with the filter valid and the
bit clear, restore and go direct.

Request channels
----------------

Four channels, ``req0_`` to ``req3_``, carry coherent requests from the
compute dies on the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``reqN_valid``
     - in
     - 1
     - A flit is on ``reqN_flit`` in this cycle.
   * - ``reqN_flit``
     - in
     - 128
     - The request flit.
   * - ``reqN_credit``
     - out
     - 1
     - One credit returned to the fabric for each cycle that it is high.

Each channel has a buffer of 8 flits. The fabric sends a flit only while it
holds a credit, and each flit uses one. After the SRAM clear that follows a
core reset, the slice returns 8 credits on each channel, then one for each
flit that leaves the buffer. A flit sent without a credit is dropped.

Request flit
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - opcode
     - See the opcode table.
   * - 6:4
     - die
     - Requesting compute die, 0 to 7.
   * - 18:7
     - transaction ID
     - Passed through unchanged.
   * - 64:19
     - line address
     - Physical address bits 51:6.
   * - 72:65
     - route field
     - Sent as zero by the die. The slice writes it on its outputs.
   * - 127:73
     - attributes
     - Passed through unchanged.

The region is physical address bits 51:12 (flit bits 64:25). The set is
region bits 7:0 and the tag region bits 39:8.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Meaning
   * - 0x1
     - ``READ_SHARED``
     - Read for a shared copy.
   * - 0x2
     - ``READ_UNIQUE``
     - Read for a unique copy, before a store.
   * - 0x3
     - ``WRITE_BACK``
     - The die writes a modified line back and no longer holds it. The data
       travel on the die's data network; the slice routes the command.
   * - 0x4
     - ``CLEAN_DROP``
     - The die has dropped a clean line.
   * - 0x8
     - ``BACK_INVALIDATE``
     - Sent by the slice on ``binv_`` only.

Any other opcode is sent to home unchanged and leaves the filter as it was.

Bank selection
~~~~~~~~~~~~~~

A request is handled by bank ``fold(region) mod NUM_BANKS``, where
``fold(region)`` is the exclusive OR of the region's five bytes (bits 7:0,
15:8, 23:16, 31:24 and 39:32).

Output channels
---------------

.. list-table::
   :header-rows: 1

   * - Prefix
     - Edge
     - Destination
   * - ``mc_``
     - east
     - Memory controller: direct requests.
   * - ``ofw_``
     - west
     - Owner forward: reads sent to the one die that holds the region.
   * - ``ha_``
     - east
     - Home agent: every other request, and every clean drop.
   * - ``binv_``
     - west
     - Back-invalidates of evicted regions.

Each has the same three ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``X_valid``
     - out
     - 1
     - A flit is on ``X_flit`` in this cycle.
   * - ``X_flit``
     - out
     - 128
     - The flit.
   * - ``X_credit``
     - in
     - 1
     - One credit returned by the partner for each cycle that it is high.

The slice holds no credit on an output channel after a core reset. The
partner returns one credit for each place in its buffer (at most 15), and
one for each flit that it takes. The slice sends a flit only while it holds
a credit. A flit and a credit at the pins in the same cycle net out, the
flit first. A credit that would take the count past 15 is ignored.

``mc_``, ``ofw_`` and ``ha_`` carry the request flit with its route field
filled in. Every other bit is as it arrived.

.. list-table::
   :header-rows: 1

   * - Channel
     - Route field (flit bits 72:65)
   * - ``mc_``
     - Bits 67:65 bank, bits 70:68 tracker slot, the rest zero. The pair is
       the completion tag.
   * - ``ofw_``
     - Bits 67:65 the die that the request is forwarded to, the rest zero.
   * - ``ha_``
     - Bit 65 no-allocate, the rest zero.

The back-invalidate flit has its own layout.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - opcode ``BACK_INVALIDATE`` (0x8)
   * - 6:4
     - die that must invalidate the region
   * - 18:7
     - zero
   * - 64:19
     - line address of the region's first line (bits 24:19 zero)
   * - 67:65
     - bank
   * - 69:68
     - victim slot (always 0 in the base revision, 0 to 3 in the final)
   * - 127:70
     - zero

Completions
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``mc_cpl_valid``
     - in
     - 1
     - The memory controller has completed the direct request whose tag is
       on ``mc_cpl_tag``.
   * - ``mc_cpl_tag``
     - in
     - 6
     - Bits 5:3 the bank (route field bits 67:65), bits 2:0 the tracker
       slot (route field bits 70:68).
   * - ``binv_cpl_valid``
     - in
     - 1
     - A die acknowledges a back-invalidate.
   * - ``binv_cpl_die``
     - in
     - 3
     - The die that acknowledges.
   * - ``binv_cpl_bank``
     - in
     - 3
     - The bank of the back-invalidate.
   * - ``binv_cpl_slot``
     - in
     - 2
     - The victim slot of the back-invalidate.

Completions have no flow control, and each input takes one a cycle. The
slice always accepts them. A completion that matches nothing in flight is
ignored. An acknowledgement matches by bank, slot and die. It counts only
for the outstanding back-invalidate that that bank sent to that die from
that slot, and in the base revision only slot 0 has any. A ``mc_cpl_``
completion that is high at the pins in cycle ``t`` is seen by every request
that reaches the ``reqN_`` pins from cycle ``t`` on. An isolated request at
the pins from cycle ``t-2`` on sees it, and one at ``t-3`` or earlier does
not. A ``binv_cpl_`` acknowledgement that is high in cycle ``t`` is seen by
every request from cycle ``t+1`` on. A request at the pins in cycle ``t`` or
earlier that meets no other request at its bank is decided before the
acknowledgement. One that waits behind
other requests to its bank may be decided on either side of it, and both
outcomes keep the filter exact. In the final revision a free operation at
the bank counts as another request here, and what "before" and "after" mean
for a region in the victim buffer is given in Decisions, Where requests meet
in the final revision.

Rules of the die side
~~~~~~~~~~~~~~~~~~~~~

The slice is exact only if the compute dies keep these rules.

1. A die acknowledges a back-invalidate only when it holds no line of the
   region and every request that it has sent for the region (reads, write
   backs and clean drops) has completed. A fill that arrives for the region
   before then is used once and not cached; a unique fill is written back
   before the acknowledgement. From the back-invalidate until its
   acknowledgement, the die sends no request for the region other than the
   write-backs and clean drops that empty its lines, and a read that home
   has retried waits for the acknowledgement too.
2. A die sends no request for a line while its earlier write-back of that
   line has not completed. A write-back through home completes when home has
   written memory.
3. A fill for a home request marked no-allocate is used once and not cached.
   Home answers a no-allocate ``READ_UNIQUE`` with a retry, and the die sends
   the request again later.
4. Clean drops go on to home, which completes them to the die.
5. A die that gets a forwarded read for a line that it doesn't hold passes
   the read on to home.
6. A die discards every back-invalidate that it received before the end of
   a link reset of ``binv_`` and never acknowledges it. This includes a flit
   at the ``binv_`` pins in the cycle in which ``rst_n`` takes effect in the
   slice. Every acknowledgement that reaches the slice after a core reset
   therefore belongs to a back-invalidate sent after it, in both revisions.

Decisions
---------

Each bank holds 256 sets of 8 ways. An entry holds a region's tag, the
presence of the eight dies, an owner die, a state, and a count of the lines
that the dies hold. A region is tracked while one way of its set holds it,
and in the final revision also while it is in the victim buffer. Each bank
has an in-flight tracker of 8 slots, and one eviction engine (base) or a
victim buffer of 4 slots (final).

A request is a hit when a tracked entry of its set has its tag. The presence
of that entry is P and the requester is r. In the final revision a region is
in the victim buffer when a busy slot of its bank holds it and has not been
restored. Such a request is a buffer hit, never a hit in the set, because a
region is never in both. A direct request is one sent to ``mc_``. It needs
``CTRL.DIRECT_EN``, ``CTRL.FILTER_VALID`` and a free tracker slot, and goes
to home otherwise. A forwarded request needs ``CTRL.FORWARD_EN`` and
``CTRL.FILTER_VALID``, and goes to home otherwise.

.. list-table::
   :header-rows: 1

   * - Case
     - Read (shared or unique)
     - Write-back
     - Clean drop
   * - Base: region is the victim of the bank's eviction
     - home, no-allocate, no change
     - home, no change
     - home, no change
   * - Base: region is the pending allocation
     - home; the requester is added to the pending presence and its count
       rises by one
     - home, no change
     - home; the pending count falls by one
   * - Final: buffer hit, free way in the set
     - restore into the lowest free way
     - home, no change
     - home, no change
   * - Final: buffer hit, set full, a slot free
     - the set's pseudo-LRU victim moves to the lowest free slot, and the
       region is restored into its way
     - home, no change
     - home, no change
   * - Final: buffer hit, set full, every slot busy
     - home, no-allocate, no change
     - home, no change
     - home, no change
   * - Final, ``CTRL.RESTORE_DIS`` set: buffer hit, free way in the set
     - home, no-allocate, no change
     - home, no change
     - home, no change
   * - Final, ``CTRL.RESTORE_DIS`` set: buffer hit, set full, a slot free
     - home, no-allocate, no change
     - home, no change
     - home, no change
   * - Final, ``CTRL.RESTORE_DIS`` set: buffer hit, set full, every slot busy
     - home, no-allocate, no change
     - home, no change
     - home, no change
   * - Hit, P holds no die but r
     - direct; r added, count up
     - direct: count down; home: no change
     - home; count down
   * - Hit, P is one die other than r
     - forwarded to that die; r added, count up
     - home, no change
     - home; count down
   * - Hit, any other P
     - home; r added, count up
     - home, no change
     - home; count down
   * - Miss, free way in the set
     - direct; the lowest free way gets the region with presence r, owner r
       and count 1
     - direct, no change
     - home, no change
   * - Base: miss, set full, eviction engine idle
     - direct; an eviction of the set's pseudo-LRU victim starts, and the
       region becomes its pending allocation with presence r and count 1
     - direct, no change
     - home, no change
   * - Base: miss, set full, eviction engine busy
     - home, no-allocate, no change
     - direct, no change
     - home, no change
   * - Final: miss, set full, a slot free
     - direct; the set's pseudo-LRU victim moves to the lowest free slot, and
       its way gets the region with presence r, owner r and count 1
     - direct, no change
     - home, no change
   * - Final: miss, set full, every slot busy
     - home, no-allocate, no change
     - direct, no change
     - home, no change

A read of a region that goes to home, or of a forwarded one, still adds the
requester and counts one line. A read that goes to home only because the
tracker is full, or because ``CTRL.DIRECT_EN`` or ``CTRL.FORWARD_EN`` is
clear, still allocates, restores or starts an eviction, exactly as the table
says for the direct case. ``CTRL.FILTER_VALID`` has its own rule below, and
the final's ``CTRL.RESTORE_DIS`` is described under Restores disabled. A count
never goes below zero, and a count of 127 is saturated and is never changed
again. A tracked region whose count reaches zero is freed. ``READ_UNIQUE``
sets the state to unique; a region allocated by ``READ_SHARED`` starts
shared. The owner is the die that allocated the region.

In the final revision a restore writes the slot's entry into the way with
its tag, owner and state (unique after ``READ_UNIQUE``), its count plus one,
and the presence P' = U | r. U holds the dies that have not yet acknowledged
the slot's back-invalidates, which before the launch is the victim's whole
presence and once every die has acknowledged is empty. The read then goes
where the hit rows send a read with presence P'. Because P' always holds r,
a restore is never forwarded: it goes direct when no other die is left in
P', and to home otherwise. The count rises by one even
when every die has acknowledged, so it can be too high. That is safe, and it
only delays the region's release until its next eviction. A restore before
the slot's launch cancels the eviction, so the slot sends no back-invalidate
and is free from the next decision. A restore after the launch leaves the
slot running to its end, but the region is no longer in the victim buffer,
so later requests to it are hits in the set. The slot that a victim moves
into is the lowest one that was free before the decision.

A set whose entries or replacement word had an uncorrectable error is
poisoned. Every request to a poisoned set goes to home without the
no-allocate bit and changes nothing, until the SRAM clear after the next
core reset. In the base, an eviction whose set is poisoned before its final
write still sends and collects its back-invalidates, then installs nothing.
In the final revision, no eviction starts in a poisoned set and no region is
restored into one, and a slot whose set is poisoned while it is busy runs to
its end.

While ``CTRL.FILTER_VALID`` is clear, every request goes to home. Reads still
allocate, add presence, count, start evictions and, in the final revision,
restore (unless ``CTRL.RESTORE_DIS`` is set), as in the table, while
write-backs and clean drops change nothing. Evictions already running, and
busy slots, go on unchanged when any bit of ``CTRL`` changes.

Replacement
~~~~~~~~~~~

Each set has a tree pseudo-LRU of 7 bits: bit 0 is the root, bits 1 and 2
cover ways 0 to 3 and 4 to 7, and bits 3 to 6 cover the pairs 0-1, 2-3, 4-5
and 6-7. A bit of 0 points to the lower half of its subtree. The victim is
found by following the bits from the root. Every read that hits, allocates
or restores a way, and the base's final write, set each bit on the way's
path to point away from it. The final revision's free operation changes no
bit.

Eviction (base revision)
~~~~~~~~~~~~~~~~~~~~~~~~

The engine marks the set pending. It waits until no tracker slot holds a
direct request to the victim region, then sends one back-invalidate to each
die of the victim's presence, lowest die first. When every die has
acknowledged, the engine writes the pending allocation into the victim's way
(or leaves the way free if the pending count has fallen to zero) and becomes
idle. A request is never held for an eviction.

Victim buffer (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A victim takes its slot with U set to its presence. The slot waits until no
tracker slot holds a direct request to the victim region, and then launches.
Only direct requests decided before the victim entered can hold it, because
no request to a region in the buffer goes direct. At the launch the slot
sends one back-invalidate to each die of U, with its slot number in bits
69:68. A bank sends at most one back-invalidate a cycle, from its lowest
slot that has one to send, and lowest die first within the slot, as
``binv_`` credits allow. The order between banks is free. Each
acknowledgement takes its die out of U.

Once the slot has sent all its back-invalidates and U is empty, it waits for
a free operation. The bank runs a free operation through its pipeline like a
request. It is armed when such a slot is waiting and no free operation is
armed. It starts after the requests already queued at the bank and ahead of
every later request, with the timing given in Order and timing, and at its
decision it frees every slot that had all its acknowledgements when the
operation was armed. A second free operation can be armed only once the
first has started, and a slot whose last acknowledgement comes after the
first was armed waits for the second.

The free operation reads and writes back the set of the lowest slot that it
frees. Like any other operation, it scrubs a single-bit error, takes an
armed ``ECC_INJECT`` and is counted by the ECC counters. A new
uncorrectable error in the set or its replacement word poisons the set and
counts once in ``ECC_UNCORRECTED``. Otherwise the operation changes nothing
in the set, and it frees its slots in either case.

A region restored after the launch can be chosen as a victim again while its
first slot is still busy. It then has back-invalidates open from two slots,
which are acknowledged and freed separately. No request ever waits for a
slot to become free, and ``STATUS.EVICTING`` is 1 while any slot of any bank
is busy.

Restores disabled
~~~~~~~~~~~~~~~~~

In the final revision you can turn restores off with ``CTRL.RESTORE_DIS``. While the bit is
set, a read that hits the victim buffer goes to home with the no-allocate bit
set and changes nothing, in each of the three buffer-hit rows of the table.
No way is written, no victim moves into a slot, no slot is cancelled or
taken out of the buffer compare, the pseudo-LRU bits stay as they are, and
the requester is added nowhere. The die uses the fill once (die rule 3), and
home retries a ``READ_UNIQUE``. While the bit is clear, the three buffer-hit
rows apply as the table gives them without the bit.

The no-allocate bit is set in every one of these rows, not only in the row
with every slot busy. The region of a buffer hit is tracked by its slot
alone, which forgets it when the slot is freed. A requester that cached the
fill would then hold lines of a region that nothing tracks, and another
die's read of the region could later miss, go direct and return stale data.

Everything else is decided as without the bit: misses, hits in the set, and
write-backs and clean drops that hit the buffer. Busy slots run to their
end. A waiting slot drains and launches, a launched slot sends, collects and
is freed, a cancel or restore that was decided before the bit was set
stands, and the drain matrix is unchanged. The bit applies whatever
``CTRL.FILTER_VALID``, the enables and the tracker are. A read to a poisoned
set still goes to home without the no-allocate bit, like every request to a
poisoned set.

Each bank decides with its own copy of the bit, which is one cycle behind
the register. For a ``CTRL`` write, let cycle B be the ``clk`` cycle in which
its ``axi_bvalid`` rises. The bank copies take the new value at the start of
cycle B, so every decision made in cycle B or later uses it, and every
decision made in cycle B-1 or earlier uses the old value. The other bits of
``CTRL`` reach the decisions one cycle earlier, from cycle B-1. An isolated
read at the ``reqN_`` pins in cycle t is compared with the victim buffer in
cycle t+3 and decided in cycle t+4, so it is decided with the new value when
t is B-4 or later and with the old value when t is B-5 or earlier. A read
that waits behind others is decided later. Every read at the pins from cycle
B-4 on therefore sees the new value, which keeps the rule of Order and
timing with four cycles to spare, and for an earlier read that waits the
order is free.

A core reset clears the bit. The bank copies follow one cycle later, long
before the first decision after the SRAM clear, so after every core reset
the slice restores until software sets the bit again. An AXI4-Lite reset
alone leaves the bit as it is, and a ``CTRL`` write that it cuts short may or
may not have changed it.

Every ``CTRL`` write with ``axi_wstrb[0]`` set writes the bit. Software
that writes ``CTRL`` with bit 3 clear (a bring-up that writes 0x7 and leaves
out step 3 of Bring-up after a core reset) leaves restores on. Software that
keeps restores off must set the bit in every ``CTRL`` write, including the
one after an AXI4-Lite reset.

Where requests meet in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank decides its requests and free operations one at a time, and each
sees the state that the one before it left. This settles every meeting of
two requests on one set, region or slot at one bank, for example a read
right behind the miss that evicted its region, two reads of one buffered
region, or a restore and a miss in one set. The table gives the outcome
where a request meets something outside that order. An isolated request
meets no other request at its bank, and no free operation other than the one
that the acknowledgement in question leads to. ``t`` is the cycle in which
the completion or acknowledgement is at its pins. Where the order is free,
both outcomes keep the filter exact.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - A read of a victim region and the launch of its slot
     - A read that restores the region in or before the launch cycle
       cancels, and the slot sends nothing. A later read restores after the
       launch, and every back-invalidate of the slot is sent. With the bank
       otherwise idle and no direct request to the region in the tracker at
       the entry, a read at the pins one or two cycles after the miss that
       evicted the region cancels, and one three or more cycles after it
       finds the slot launched. Otherwise the slot launches after the
       ``mc_cpl_`` of the last of those direct requests, and an isolated
       read at the pins in cycle ``t-2`` or earlier cancels, while one from
       ``t-1`` on finds the slot launched.
   * - A direct request to a region and the region's entry into a slot
     - Every direct request to the victim region decided before the entry
       has its ``mc_cpl_`` at the pins before the slot's first
       back-invalidate is at the ``binv_`` pins.
   * - The last acknowledgement of a slot not restored, and a read of its
       region
     - Isolated reads at the pins in cycle ``t`` or earlier are decided
       before it and restore. Isolated reads from ``t+1`` on find the slot
       free and are decided as misses. The order is free for a read that
       waits behind others. The last acknowledgement of a restored slot
       changes nothing that a read sees, because that slot is out of the
       buffer compare.
   * - The last acknowledgement and a write-back or clean drop of the region
     - Decided before it, a write-back goes to home with no change. Decided
       after it, the write-back is a miss (direct if the tracker and
       enables allow). A clean drop goes to home with no change on either
       side. Before and after are as for a read.
   * - The last acknowledgement and a miss that needs a slot
     - The slot is free for a miss decided after the acknowledgement, in
       the sense of the two rows above, and not for one decided before.
   * - Any acknowledgement and a restore's presence
     - A read at the pins from cycle ``t+1`` on restores without the
       acknowledging die in P'. An isolated read at the pins in cycle
       ``t-4`` or earlier restores with it. For reads at ``t-3`` to ``t``,
       and reads that wait behind others, the order is free. This row and
       the row of the last acknowledgement hold together. A read decided
       before the slot is freed restores, and its P' may already lack the
       die whose acknowledgement was the last.
   * - An acknowledgement that matches no outstanding back-invalidate
     - Ignored. This includes one for a free or cancelled slot, one for a
       die already acknowledged, and one with another bank's number.
   * - A read that hits the buffer or misses, in a full set with every slot
       busy
     - Home, no-allocate, no change, even if the same decision could cancel
       a slot. A slot freed by a cancel or a free operation is free from
       the next decision.
   * - A ``mc_cpl_`` completion and a request that needs a tracker slot, or
       a slot's drain
     - A completion is seen by every request from cycle ``t`` on, as in the
       base, and by the drain check from cycle ``t+2`` on.
   * - A ``CTRL`` write that changes ``RESTORE_DIS``, and a read of a
       buffered region between its buffer compare and its decision
     - The compare does not read the bit, so the read is a buffer hit
       either way. It is decided with the value in its decision cycle, as
       given under Restores disabled. An isolated read at the pins in
       cycle B-4 or later takes the new value, and one in cycle B-5 or
       earlier the old value. For an earlier read that waits behind others
       the order is free.
   * - ``RESTORE_DIS`` set, and a read of a victim region in the launch
       cycle of its slot
     - The read goes to home no-allocate, and the slot launches and sends
       every back-invalidate as if the read had not come. While the bit is
       set no read cancels, so the windows of the first row do not apply.
       When the write that changes the bit meets such a read, the value in
       the read's decision cycle decides. Set, the slot launches. Clear, the
       restore cancels the slot and wins over the launch.
   * - ``RESTORE_DIS`` set, and the last acknowledgement of a slot not
       restored, or its free operation, and a read of its region
     - Before and after are as in the row of the last acknowledgement. A
       read decided before is a buffer hit, goes to home no-allocate and
       changes nothing, and the slot is freed by its free operation as
       usual. A read decided after finds the slot free and is decided as a
       miss, which the bit does not change, so it can allocate the region
       and evict the set's victim.

Order and timing
----------------

* A bank decides its requests one at a time, in the order that they reach
  it. Requests from one channel to one bank reach it in their arrival order.
  Requests from different channels to one bank in the same cycle may reach
  it in either order, and each is decided on the state that the other left.
* Each bank sends its requests to each destination in decision order. The
  order between banks, and between one bank's destinations, is free.
* A request sent to ``mc_``, met by no other request or operation at its
  bank and no other flit on ``mc_``, is at the ``mc_`` pins 7 cycles after it
  was at its ``reqN_`` pins. The bound is 8 cycles.
* A bank starts at most one request or operation every second cycle. An idle
  bank starts a request as soon as it reaches the bank, so the phase of the
  starts is not fixed, but a start never follows another in the next
  cycle. The slice is specified to sustain ``NUM_BANKS``/4 requests a
  cycle while no destination takes more than half of them. What it reaches
  on random regions, and where it falls short, is given in the
  specification (Throughput, tracker and power).
* While the memory controller returns every credit at once, a direct
  request that meets no other request at its bank and nothing ahead of it
  on its request channel is at the ``mc_`` pins at most 32 cycles after it
  was at its ``reqN_`` pins, however busy ``mc_`` is with other banks'
  flits.
* The base's final write and the final revision's free operation start in
  the bank's first free start cycle once they are armed and every request
  queued ahead of them has started. They need no room in the output queue
  and no place in the input queue. A request that reaches the bank after
  the arming can wait up to two cycles behind the operation, so a direct
  request can then be at the ``mc_`` pins in cycle 9.
* A bank starts a request only while its output queue has room for all that
  it has in flight, so a destination without credits stops the banks that
  feed it, and the stall reaches the fabric through the request credits.
* Every accepted request leaves on exactly one of ``mc_``, ``ofw_`` and
  ``ha_``, exactly once.
* A register write is seen by every request that reaches the ``reqN_`` pins
  from the cycle in which ``axi_bvalid`` rises. Requests that arrived
  earlier may see either value. ``FILTER_VALID``, ``DIRECT_EN`` and
  ``FORWARD_EN`` reach the decisions from cycle B-1, so an isolated request
  at the pins from cycle B-5 on sees the new value and one at B-6 or earlier
  the old. The exact cycles for ``CTRL.RESTORE_DIS`` are given under
  Restores disabled.

Registers
---------

The registers sit behind an AXI4-Lite slave on ``aclk`` with a 12-bit byte
address and 32-bit data. They live in the core domain and are reset by
``rst_n``. Writes honour ``axi_wstrb`` for each byte. A transfer to an
address that the map doesn't hold, including one whose bits 1:0 are not
zero, gets ``SLVERR``; reads of it return 0. Writes to ``STATUS`` and
``ID`` get ``OKAY`` and change nothing. Any write to an ECC counter clears
it, whatever its data and strobes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - 0 ``FILTER_VALID``
     - RW
     - 0
     - Set by software once the dies have written back and dropped every
       line of this slice after a core reset. While clear, every request
       goes to home.
   * -
     -
     - 1 ``DIRECT_EN``
     - RW
     - 1
     - Clear to send direct requests to home instead.
   * -
     -
     - 2 ``FORWARD_EN``
     - RW
     - 1
     - Clear to send forwarded requests to home instead.
   * -
     -
     - 3 ``RESTORE_DIS``
     - RW in the final, reserved in the base
     - 0
     - Final revision only. Set to send every read that hits the victim
       buffer in a set that is not poisoned to home no-allocate instead of
       restoring it. In the base the bit reads 0 and writes to it are
       ignored.
   * - 0x004
     - ``STATUS``
     - 0 ``CLEAR_DONE``
     - RO
     - 0
     - The SRAM clear after the last core reset has finished.
   * -
     -
     - 1 ``EVICTING``
     - RO
     - 0
     - Base: some bank's eviction engine is busy. Final: some slot of some
       bank is busy.
   * - 0x008
     - ``ECC_CORRECTED``
     - 15:0
     - RO, write clears
     - 0
     - Bank operations that corrected one or more single-bit errors,
       saturating at 0xFFFF.
   * - 0x00C
     - ``ECC_UNCORRECTED``
     - 15:0
     - RO, write clears
     - 0
     - Bank operations that found one or more uncorrectable errors,
       saturating at 0xFFFF.
   * - 0x010
     - ``ECC_INJECT``
     - 0 ``ARM``
     - RW
     - 0
     - Set to flip bits in the next SRAM write of bank ``BANK``. Clears when
       that write has happened.
   * -
     -
     - 1 ``DOUBLE``
     - RW
     - 0
     - Flip bits ``BIT`` and ``BIT + 1`` instead of ``BIT`` alone.
   * -
     -
     - 4:2 ``BANK``
     - RW
     - 0
     - The bank.
   * -
     -
     - 8:5 ``TARGET``
     - RW
     - 0
     - 0 to 7: the entry of that way; 8: the replacement word.
   * -
     -
     - 14:9 ``BIT``
     - RW
     - 0
     - Bit of the codeword: 0 to 58 for an entry (0 to 51 data, 52 to 58
       check), 0 to 17 for the replacement word.
   * - 0x014
     - ``ID``
     - 7:0 ``NUM_BANKS``, 11:8 zero in both revisions, 31:16 0x5253
     - RO
     - constant
     - Identifies the slice.

Every operation of a bank (a request, the base's final write or the final's
free operation) reads its set and writes it back. An armed injection applies
to the next such write in its bank. To corrupt a chosen set, you arm
``ECC_INJECT`` while ``STATUS.EVICTING`` is 0 and then send a request to
that set. With no eviction running, no final write (base) or free operation
(final) can take the injection ahead of the request. While ``EVICTING`` is
1, one of them can take it and flip the bit in the victim's set instead. A
``TARGET`` of 9 to 15, or a ``BIT`` beyond the codeword, flips nothing but
still clears ``ARM``. A double flip at the codeword's last bit flips that
bit alone.

The ECC counters count operations, not bits. An entry with an uncorrectable
error is written back as it was read, so every later operation on its set
counts it again. A replacement word with an uncorrectable error is written
back re-encoded with the poison flag set, so only the first operation that
reads it counts it.

AXI4-Lite port
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
   * - ``axi_awaddr``
     - in
     - 12
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
   * - ``axi_wdata``
     - in
     - 32
   * - ``axi_wstrb``
     - in
     - 4
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
   * - ``axi_bresp``
     - out
     - 2
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
   * - ``axi_araddr``
     - in
     - 12
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
   * - ``axi_rdata``
     - out
     - 32
   * - ``axi_rresp``
     - out
     - 2

The slave takes one write and one read at a time. The address and data of a
write may come in either order. ``axi_bvalid`` and ``axi_rvalid`` stay high
until the master takes them.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Scan shift. Hold low in the functional mode. While high, the SRAMs are
       disabled and the clock gates are open.
   * - ``scan_in``
     - in
     - 16
     - Chain inputs. Chains 0 to 14 hold the ``clk`` registers, chain 15 the
       ``aclk`` registers.
   * - ``scan_out``
     - out
     - 16
     - Chain outputs, low in the functional mode.
