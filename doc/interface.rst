Gardiner-RSF interface
======================

Gardiner-RSF is one snoop filter slice of the I/O die. You see it as four
request channels from the fabric, four output channels (memory controller,
owner forward, home agent and back-invalidate), two completion inputs, an
AXI4-Lite register port and the clock, reset and scan pins. This page gives
everything that can be seen at those pins, so that you can verify the slice
from it. The top module is ``gardiner_rsf`` and its one sizing parameter is
``NUM_BANKS`` (4 to 8, default 8).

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

Both resets are synchronized inside the slice, so the logic behind each pin
enters and leaves reset two to three cycles of its own clock after the pin
changes. You can assert and release either reset at any time, alone or
together with the other.

A core reset (``rst_n``) does the following:

* every request, decision, queued output flit, credit count, tracker slot and
  eviction is dropped;
* ``CTRL.FILTER_VALID`` is cleared and the enables return to 1;
* the ECC counters and ``ECC_INJECT`` are cleared;
* once ``rst_n`` is high again, every bank clears its SRAMs, which takes 256
  cycles, and ``STATUS.CLEAR_DONE`` then rises;
* after the clear, each request channel gets its 8 credits back, one a cycle.

``rst_n`` must be applied together with the link reset of the partner on
every channel. The partners reset their credit counts and drop every
completion that they owe the slice. An output channel's partner may return
its first credit from the eighth ``clk`` cycle after ``rst_n`` rises.
Completions and credits that reach the slice while its core logic is in
reset are ignored.

An AXI4-Lite reset (``aresetn``) resets the AXI4-Lite port only. A transfer
in progress is abandoned, and the registers keep their values because they
live in the core domain. Requests keep flowing.

While the core logic is in reset, the AXI4-Lite port accepts no transfer
(``axi_awready``, ``axi_wready`` and ``axi_arready`` stay low). While the
AXI4-Lite logic is in reset, its outputs are low.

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
     - victim slot (always 0 in the base revision)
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
     - Bits 5:3 bank, bits 2:0 tracker slot, as sent in the route field.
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
ignored. A ``mc_cpl_`` completion that is high at the pins in cycle ``t``
is seen by every request that reaches the ``reqN_`` pins from cycle ``t``
on. A ``binv_cpl_`` acknowledgement that is high in cycle ``t`` is seen by
every request from cycle ``t+1`` on. A request at the pins in cycle ``t``
or earlier that meets no other request at its bank is decided before it.
One that waits behind other requests to its bank may be decided on either
side of it, and both outcomes keep the filter exact.

Rules of the die side
~~~~~~~~~~~~~~~~~~~~~

The slice is exact only if the compute dies keep these rules.

1. A die acknowledges a back-invalidate only when it holds no line of the
   region and every request that it has sent for the region (reads, write
   backs and clean drops) has completed. A fill that arrives for the region
   before then is used once and not cached; a unique fill is written back
   before the acknowledgement.
2. A die sends no request for a line while its earlier write-back of that
   line has not completed. A write-back through home completes when home has
   written memory.
3. A fill for a home request marked no-allocate is used once and not cached.
   Home answers a no-allocate ``READ_UNIQUE`` with a retry, and the die sends
   the request again later.
4. Clean drops go on to home, which completes them to the die.
5. A die that gets a forwarded read for a line that it doesn't hold passes
   the read on to home.

Decisions
---------

Each bank holds 256 sets of 8 ways. An entry holds a region's tag, the
presence of the eight dies, an owner die, a state, and a count of the lines
that the dies hold. A region is tracked while one way of its set holds it.
Each bank has an in-flight tracker of 8 slots and one eviction engine.

A request is a hit when a tracked entry of its set has its tag. The presence
of that entry is P and the requester is r. A direct request is one sent to
``mc_``. It needs ``CTRL.DIRECT_EN``, ``CTRL.FILTER_VALID`` and a free
tracker slot, and goes to home otherwise. A forwarded request needs
``CTRL.FORWARD_EN`` and ``CTRL.FILTER_VALID``, and goes to home otherwise.

.. list-table::
   :header-rows: 1

   * - Case
     - Read (shared or unique)
     - Write-back
     - Clean drop
   * - Region is the victim of the bank's eviction
     - home, no-allocate, no change
     - home, no change
     - home, no change
   * - Region is the pending allocation
     - home; the requester is added to the pending presence and its count
       rises by one
     - home, no change
     - home; the pending count falls by one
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
   * - Miss, set full, eviction engine idle
     - direct; an eviction of the set's pseudo-LRU victim starts, and the
       region becomes its pending allocation with presence r and count 1
     - direct, no change
     - home, no change
   * - Miss, set full, eviction engine busy
     - home, no-allocate, no change
     - direct, no change
     - home, no change

A read of a region that goes to home, or of a forwarded one, still adds the
requester and counts one line. A read that goes to home only because the
tracker is full or an enable is clear still allocates, or starts an
eviction, exactly as the table says for the direct case. A count never goes below zero, and a count of
127 is saturated and is never changed again. A tracked region whose count
reaches zero is freed. ``READ_UNIQUE`` sets the state to unique; a region
allocated by ``READ_SHARED`` starts shared. The owner is the die that
allocated the region.

A set whose entries or replacement word had an uncorrectable error is
poisoned. Every request to a poisoned set goes to home without the
no-allocate bit and changes nothing, until the SRAM clear after the next
core reset. An eviction whose set is poisoned before its final write still
sends and collects its back-invalidates, then installs nothing.

While ``CTRL.FILTER_VALID`` is clear, every request goes to home. Reads still
allocate, add presence, count and start evictions as in the table, while
write-backs and clean drops change nothing.

Replacement
~~~~~~~~~~~

Each set has a tree pseudo-LRU of 7 bits: bit 0 is the root, bits 1 and 2
cover ways 0 to 3 and 4 to 7, and bits 3 to 6 cover the pairs 0-1, 2-3, 4-5
and 6-7. A bit of 0 points to the lower half of its subtree. The victim is
found by following the bits from the root. Every read that hits or
allocates a way, and the eviction engine's final write, set each bit on the
way's path to point away from it.

Eviction
~~~~~~~~

The engine marks the set pending. It waits until no tracker slot holds a
direct request to the victim region, then sends one back-invalidate to each
die of the victim's presence, lowest die first. When every die has
acknowledged, the engine writes the pending allocation into the victim's way
(or leaves the way free if the pending count has fallen to zero) and becomes
idle. A request is never held for an eviction.

Order and timing
----------------

* A bank decides its requests one at a time, in the order that they reach
  it. Requests from one channel to one bank reach it in their arrival order.
  Requests from different channels to one bank in the same cycle may reach
  it in either order, and each is decided on the state that the other left.
* Each bank sends its requests to each destination in decision order. The
  order between banks, and between one bank's destinations, is free.
* A request sent to ``mc_``, met by no other request at its bank and no
  other flit on ``mc_``, is at the ``mc_`` pins 7 cycles after it was at its
  ``reqN_`` pins. The bound is 8 cycles.
* A bank starts one request every second cycle. The slice sustains
  ``NUM_BANKS``/4 requests a cycle while no destination takes more than half
  of them.
* A bank starts a request only while its output queue has room for all that
  it has in flight, so a destination without credits stops the banks that
  feed it, and the stall reaches the fabric through the request credits.
* Every accepted request leaves on exactly one of ``mc_``, ``ofw_`` and
  ``ha_``, exactly once.
* A register write is seen by every request that reaches the ``reqN_`` pins
  from the cycle in which ``axi_bvalid`` rises. Requests that arrived
  earlier may see either value.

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
     - Some bank's eviction engine is busy.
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
     - 7:0 ``NUM_BANKS``, 11:8 revision (0 base, 1 final), 31:16 0x5253
     - RO
     - constant
     - Identifies the slice.

Every operation of a bank (a request or the eviction engine's final write)
reads its set and writes it back. An armed injection applies to the next
such write in its bank, so you arm it and then send a request to the set
that you want to corrupt. A ``TARGET`` of 9 to 15, or a ``BIT`` beyond the
codeword, flips nothing but still clears ``ARM``. A double flip at the
codeword's last bit flips that bit alone.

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
