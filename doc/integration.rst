Gardiner-RSF integration notes
==============================

Gardiner-RSF is the snoop filter slice for one pair of DDR5 channels, and
the I/O die carries four of them. Each is one hard macro, ``gardiner_rsf``,
with a die of 258.336 um by 309.690 um in ASAP7. Its fabric channels are on
the west edge, its memory-controller and home-agent channels on the east
edge, and its register, clock, reset and scan pins on the south edge. These
notes give what you need to place, connect and feed it. Port behaviour is
specified in "Gardiner-RSF interface", and the internal design in
"Gardiner-RSF specification".

The slice comes in two revisions, ``base`` and ``final``. They have the same
outline, pins, SRAM placement, supply straps and feed points. In the base a
read that misses in a full set starts the bank's single eviction engine,
and in the final it moves the victim into a victim buffer of four slots.
The final also has the register bit ``CTRL.RESTORE_DIS`` (bit 3), with
which software stops reads from restoring entries out of the victim buffer
("Gardiner-RSF interface", Restores disabled). In the base revision, bit 3
is reserved and reads 0. Everything in these notes holds for both revisions
unless a revision is named. The final revision takes every pin with the
base's layer and box in database units, and ``make def-compare`` checks
that the two revisions' routed layouts have the same die, pins and SRAM
placement. The parent's floorplan, routing and power grid therefore serve
both revisions.

Status
------

These notes describe release 1.4. Both revisions are laid out from their
RTL on the frozen outline, pin placement and SRAM placement. The final's
RTL carries ``CTRL.RESTORE_DIS``, and both revisions carry the core reset
described under Resets and links.

Release 1.4 is not signed off, because the targets of ``throughput_half``
and ``groute_overflow`` are missed and stay listed in ``signoff/pending``.
Both revisions gave SIGNOFF PASS in the release run of commit ca300cc from
a clean checkout, since the sign-off command measures neither figure
against its target, and the figures under Estimates come from that run.
The detailed router closes both revisions with no violation. The README of
the repository gives the figures of each release and the runs that made
them.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Ports
     - Pins
   * - West
     - M4, M6
     - ``req0_`` to ``req3_`` (520), ``ofw_`` (130), ``binv_`` (130),
       ``binv_cpl_`` (9)
     - 789
   * - East
     - M4, M6
     - ``mc_`` (130), ``mc_cpl_`` (7), ``ha_`` (130)
     - 267
   * - South
     - M5
     - ``axi_`` (106), ``clk``, ``aclk``, ``rst_n``, ``aresetn``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 143

West and east pins are grouped by channel in front of the middle SRAM tier
and the logic bands, because M4 is blocked in front of an SRAM. The request
channels sit in front of the middle tier, beside the ingress buffers, and
the other channels in front of the bands that hold their port registers. At
a pin on every second M4 and M6 track the 789 west pins take about 45 um of
edge. ``make picture`` draws the routed layout without its wiring (placed
cells, SRAM outlines, reserved M7 bands and pins) into
``build/REVISION/images/routed.png``, which shows where each group sits.

Port budgets
------------

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load, and
every budget holds in the functional mode and in scan shift.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay
     - Neighbour assumed
   * - ``req0_`` to ``req3_``, ``ofw_``, ``binv_``, ``binv_cpl_``
     - 360 ps
     - Fabric ports of the compute-die links, beside the west edge
   * - ``mc_``, ``mc_cpl_``, ``ha_``
     - 450 ps
     - Memory controller and home agent, across the die's spine
   * - ``axi_``
     - 900 ps
     - Register network of the I/O die, on ``aclk``
   * - ``scan_``
     - 40% of the shift period (4 ns)
     - Test controller

Every port register sits next to its pins. If your neighbour needs more of
the period than its budget leaves, the slice's port timing must be checked
again with the new figure.

Clocks
------

``clk`` is the core clock, 0.909 ns in the functional mode. ``aclk`` is
``clk`` divided by two outside the slice, 1.818 ns. You deliver it with its
rising edges on every second rising edge of ``clk``, aligned at the pins.
The slice times every path between the two clocks as a synchronous path and
has no synchronizer between them. Its constraints take both clocks as
aligned at the pins, and it balances its two clock trees against each other
from there, so any skew between them at the pins comes off the crossing
paths. Keep that skew within the hold uncertainty of 8 ps, or give your
figure to the block owner so that the crossings are timed again. In scan
shift both clocks run at 100 MHz.

Resets and links
----------------

Both resets are active low and asynchronous at the pin, and each is
synchronized inside the slice in its own clock domain. At power-on, apply
both resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Delay from the pin
     - Resets
   * - ``rst_n``
     - 8 ``clk`` cycles
     - 4 to 5 ``clk`` cycles
     - The core logic, then the SRAMs are cleared
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - 2 to 3 ``aclk`` cycles
     - The AXI4-Lite port only

The two minimums are equal in time, so one pulse can drive both pins.
Either reset can also be applied alone.

Apply ``rst_n`` together with the link reset of the partner on every
channel. Each partner then resets its credit count and drops every
completion that it owes the slice. Completions and credits that reach the
slice while its core logic is in reset are ignored. An output partner may
return its first credit from the tenth ``clk`` cycle after ``rst_n`` rises.
Once the core logic has left reset, every bank clears its SRAMs in 256
cycles, and ``STATUS.CLEAR_DONE`` then rises. Only after the clear does
each request channel get its 8 credits back, one a cycle.

A core reset closes the AXI4-Lite port before the core logic enters reset.
For this the core reset is held two ``clk`` cycles past its synchronizer,
while the ``aclk`` register that closes the port takes the reset straight
from the synchronizer. Count ``clk`` edges from the first one after
``rst_n`` falls. The port can take transfers at ``aclk`` edges up to the
fourth ``clk`` edge. From the fifth, at which the core logic enters reset,
``axi_awready``, ``axi_wready`` and ``axi_arready`` are low at every
``aclk`` edge until the core reset has ended. Counted from the first
``clk`` edge after ``rst_n`` rises, the core logic leaves reset at the
fifth edge and the readies come back at the first ``aclk`` edge from the
seventh. Each of these edges is one later if the first synchronizer flop
goes metastable. A ready is never high at a ``clk`` edge at which the core
logic is in reset.

.. list-table:: Register transfers at a core reset
   :header-rows: 1

   * - Transfer
     - Result
   * - Write whose address and data were both taken by the second ``clk``
       edge after ``rst_n`` falls (the third after a metastable first flop)
     - Committed before the reset and answered OKAY. The core reset then
       clears its register like every other.
   * - Write whose address or data is held in the port when the port
       closes
     - Void. It changes no register and is answered SLVERR once the port
       is open again.
   * - Read whose address was taken before the port closed
     - Answered as usual
   * - Transfer offered while the port is closed
     - Waits and is taken when the port opens. A write taken then is
       committed as usual.

Software therefore needs no rule about register writes in progress at a
core reset.

An AXI4-Lite reset leaves the registers and the request traffic alone. A
write that it cuts short may or may not have changed its register, so
software writes ``CTRL`` again after such a reset.

Rules of the die side
---------------------

The slice is exact only if the compute dies keep six rules. They are given
here in short form, and the exact text is in "Gardiner-RSF interface",
Rules of the die side.

1. A die acknowledges a back-invalidate only once it holds no line of the
   region and all its requests for the region have completed. Until then it
   sends nothing for the region but the write-backs and clean drops that
   empty it, and a fill that arrives is used once and not cached.
2. A die sends no request for a line while its write-back of that line has
   not completed.
3. A fill for a no-allocate home request is used once and not cached. Home
   retries a no-allocate ``READ_UNIQUE``, and the die sends it again later.
4. Clean drops go on to home, which completes them to the die.
5. A die passes a forwarded read for a line that it doesn't hold on to home.
   Presence is tracked per 4 KB region, so this case is common.
6. A die discards every back-invalidate that it received before the end of
   a link reset of ``binv_`` and never acknowledges it.

Rules 3 and 4 also bind the home agent. A die acknowledges on ``binv_cpl_``
with the bank and victim slot of the back-invalidate (flit bits 67:65 and
69:68). The dies must return the slot exactly as they received it, because
it is 0 to 3 in the final revision, although always 0 in the base.

Software after a core reset
---------------------------

A core reset clears the filter and ``CTRL.FILTER_VALID``, while the dies may
still hold lines of this slice's memory. Software takes the slice back into
use with the steps of "Gardiner-RSF interface", Bring-up after a core
reset. Until step 5 of that sequence sets ``CTRL.FILTER_VALID`` again,
every request goes to home.

Step 4 of that sequence has every compute die write back and drop every
line of this slice's memory, and software waits until those write-backs
and drops have completed. You must therefore give software a way to make
every die do this and to learn when the requests have completed.

Routing and the M7 reservation
------------------------------

The slice routes on M2 to M7 and leaves one third of the M7 tracks over the
core to your die-to-die buses. The reserved tracks lie in six vertical
bands, each 14.208 um (222 tracks) wide, about 42.7 um apart across the
256.176 um core (1,332 of the 4,002 M7 tracks). Each band runs the whole
height of the die, margin included, so that a bus can cross the slice from
edge to edge. The slice puts no wire and no strap in the bands, and its
abstract leaves them free. Route your buses over the slice only inside
these bands, and on M8 and above.

.. list-table:: Reserved M7 bands, die coordinates in um
   :header-rows: 1

   * - Band
     - Left edge
     - Right edge
   * - 0
     - 15.280
     - 29.488
   * - 1
     - 57.968
     - 72.176
   * - 2
     - 100.656
     - 114.864
   * - 3
     - 143.408
     - 157.616
   * - 4
     - 186.096
     - 200.304
   * - 5
     - 228.784
     - 242.992

Power feed
----------

The slice's supply pins are its M7 straps. They stand in groups of four
0.544 um straps (VDD, VDD, VSS, VSS), two groups in each gap between the
reserved bands, so that each rail has 1.088 um of M7 about every 21 um
across the width. Each rail is split in two because M7 may be at most
0.64 um wide.

Your M8 straps must cross them at a pitch of 40 um or less, with a via stack
at every crossing. The slice's IR analysis assumes that pitch and takes its
crossings as the only sources, in eight rows from 20 um above the core's
south edge, 192 points on each net. The slice's limit of 3% on each rail is
its own share, from the crossings down. The drop of your grid down to the
crossings must therefore fit in the rest of the die's budget. A wider M8
pitch needs a new IR analysis of the slice.

Estimates
---------

The SRAMs' timing and power views are typical only, so every figure that
rests on them is an estimate. That covers the slack at every corner, the IR
drop and the power. Slack is the worst of SS, TT and FF in both modes, and
IR drop and power are taken at TT on the activity of the testbench's
workload run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release run of commit ca300cc (release 1.4)
     - Final, release run of commit ca300cc (release 1.4)
   * - Setup slack (SS)
     - +13.2 ps
     - +17.4 ps
   * - Hold slack (FF)
     - +7.6 ps
     - +3.4 ps
   * - Static IR drop, worse rail
     - 1.64% (11.5 mV)
     - 0.97% (6.8 mV)
   * - Power
     - 246.5 mW, 212.0 mW of it in the SRAMs
     - 168.0 mW, 136.9 mW of it in the SRAMs

In the final revision each SRAM clock is gated with its bank's SRAM
request, so the SRAMs' power follows the traffic. The ``fakeram`` Liberty
puts all of an SRAM's energy on its clock pin with no chip-enable condition,
so the saving that sign-off computes for the SRAMs is an upper bound for a
real macro, whose idle-cycle energy is lower but not zero. The drop of the
SEC-DED decoders' power rests on the SRAM simulation model as well. Only the
gates' own power and the changes of the clock tree and the registers do not
rest on the model. Size your supply for the final with the SRAM figures
below, which sign-off adds at full activity in both revisions.

Sign-off counts every SRAM at its Liberty power plus the power in the table
below.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Count
     - Power each at full activity
     - Total
   * - ``fakeram_256x128``
     - 32
     - 2.5 mW
     - 80.0 mW
   * - ``fakeram7_256x32``
     - 8
     - 0.8 mW
     - 6.4 mW
   * - All
     - 40
     -
     - 86.4 mW

Three of the specification's limits are held by the sign-off configuration
as follows. The cell limit of 160,000 is a ceiling at
twice the first estimate of 80,000 cells, not a target. The throughput goal
of 2.0 requests a cycle is the specification's ``NUM_BANKS``/4 at the eight
banks that the design keeps. The SRAM powers of 2.5 and 0.8 mW are added to
each SRAM's Liberty power rather than standing for it, so the IR figure is
pessimistic.

Scan
----

The slice has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains 0 to 14 hold the ``clk`` registers and chain 15 the ``aclk``
registers. Hold ``scan_en`` low in the functional mode. While it is high,
the SRAMs are disabled and the clock gates are open.

Hand-off views
--------------

``make handoff REVISION=base`` and ``make handoff REVISION=final`` build
each revision's views from its routed database into ``build/base/`` and
``build/final/``. The revision defaults to ``base``.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/REVISION/``
     - Contents
   * - Layout
     - ``final/gardiner_rsf.gds``
     - GDS of the routed slice, with each SRAM drawn as its outline alone
   * - Abstract
     - ``views/gardiner_rsf.lef``
     - Signal pins, VDD and VSS, with the reserved M7 bands left free
   * - Timing models
     - ``views/gardiner_rsf_slow.lib``, ``views/gardiner_rsf_fast.lib``
     - Liberty at the slow and fast corners, each written in a session of
       its own
   * - Netlist
     - ``views/gardiner_rsf.v``
     - Gate-level netlist without taps and fillers
   * - Parasitics
     - ``views/gardiner_rsf.spef``
     - SPEF of the routed slice
   * - Constraints
     - ``views/gardiner_rsf_func.sdc``, ``views/gardiner_rsf_shift.sdc``
     - SDC of the functional and the shift mode, flat with the clock
       arrivals resolved

The constraints read without the project's own constraint procedures. The
timing models are written without the input drivers of the port budgets, so
their arcs start at the pins, because you time the slice behind your own
drivers. ``make views-check`` reads each view alone in a new session and
fails on any warning or error that the view raises, and ``make handoff``
runs it after the views.

Take each revision's views from the layout of the release that you
integrate. The outline, pins and feed points stay the same, but the
netlist, parasitics and timing models change with every new layout.

Metal-only changes (final revision)
-----------------------------------

The final revision carries 208 clusters of spare cells, so that a
functional fix found after its base layers are fixed can be made in the
metal and via layers alone. "Gardiner-RSF specification", section "Spare
cells (final revision)", gives their mix, reach and names. Each cluster has
one flip-flop, one NAND, NOR, AOI, OAI, XOR and buffer, two inverters and a
tie-high and a tie-low cell. Every logic cell outside the SRAM channels has
a spare of every kind within 12 um, and every cell inside them within
60 um. This reach holds for a layout before any change, because each change
uses up spares around it. ``build/final/place/spares.txt`` lists each
cluster with its region and centre.

Release 1.3 made ``CTRL.RESTORE_DIS`` by a metal-only change on the final
of release 1.2 (run record "Layout A1: CTRL.RESTORE_DIS in metal"). The bit
is now part of the final's RTL. The scripts of that change stay in the
tree and run at commit 88c3a05, since the repository carries no tags. A
later metal-only change follows the same outline:

1. Rebuild the routed final of the release to be changed from its commit.
   The finish stage writes the digest of its base layers (every instance's
   master, place and orientation, fillers and taps included) to
   ``build/final/final/base_layers.sha256``. The change must stop before it
   edits anything if this digest differs from the release's.
2. Synthesize the changed RTL from a folder and a design description of
   its own, so that the released final stays buildable from the same
   checkout.
3. Find the cut points with ``scripts/eco_map.py``. Synthesis is flat and
   names only registers, so the script finds the nets of the released
   netlist that carry the change's terms by their values. It simulates the
   released and the changed netlist from the same random register states,
   biased so that the change's terms rise, and passes only when every
   register and clock-gate enable of the changed netlist gets the same next
   state from the patched one. A spare flip-flop holds its register's
   value and its QN gives the complement. A register with a reset takes it
   through a gate in front of D, since the spare's scan pins stay on the
   tie net.
4. Connect the spares and route the changed nets with
   ``flow/metal_eco.tcl``. It takes for each gate the nearest free spare of
   its kind or of a kind that can stand in for it, and builds a tree of
   spare buffers for a net that spans the die. Every other net's wiring is
   held as special wiring, because the router otherwise moves neighbours
   and clock trunks. The changed nets are routed on M2 to M6 without
   timing, and antenna faults are mended by metal bridges, so that no cell
   is added. A spare pin that the held wiring shuts in stops the router,
   and the stage must then run again without that spare.
5. Splice the changed nets' routes into the released DEF with
   ``scripts/splice_def.py``, and write the new database, netlist and
   base-layer digest with ``flow/metal_finish.tcl``. The digest must equal
   the start's.
6. Check that every net outside the change, the clock nets among them, and
   the power grid keep their wiring (``scripts/held_wiring.py``), that the
   base layers are unchanged (``scripts/base_layers_check.tcl``), and that
   the spare check passes with the taken spares counted as used. Report the
   slack through each cut net (``scripts/cut_slack.tcl``) and through every
   spare taken (``scripts/new_paths.tcl``). The mapping, the held-wiring
   check, the base-layer check and the spare check each have a bad case
   that they must reject.

Such a change moves, adds, resizes and removes no cell. Its new wires and
vias lie on M1 to M6 and V1 to V5. M1 changes only where vias land on the
spare pins, which are on M1 in this kit, and V6 and M7 change only where a
rerouted net loses its old via to M7. V7 to M9 and the reserved M7 bands
keep their shapes. The spare flip-flops take the names of the registers
that they hold, because the sign-off command's equivalence check pairs
registers by name. The sign-off command judges the change with a
configuration of its own, which includes the same locked limits and adds a
``[frozen]`` table whose start is the released routed DEF, with
``base_layers``, ``pins`` and ``outline`` kept and the layers V7 to M9
frozen. ``signoff/gardiner_rsf-final-a1.toml`` is the one of release 1.3.
