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
outline, pins, SRAM placement, supply straps and feed points, and differ in
the bank logic only. In the base a read that misses in a full set starts the
bank's single eviction engine, and in the final it moves the victim into a
victim buffer of four slots. Everything in these notes holds for both
revisions unless a revision is named. The final revision takes every pin
with the base's layer and box in database units, and ``make def-compare``
checks that the two revisions' routed layouts have the same die, pins and
SRAM placement. The parent's floorplan, routing and power grid therefore
serve both revisions.

Status
------

Release 1.2 is commit d25e18c. Both revisions are signed off: one release run rebuilt both
from a clean checkout of that commit and gave SIGNOFF PASS for each with
the release bars, and the two revisions' outline, pins and SRAM placement
compare identical. Release 1.2 differs
from release 1.1 (commit f9e659b) in the final revision alone, which
carries spare clusters for metal-only changes (section "Metal-only changes
(final revision)" below) and feeds its SRAM clock gates through buffers of
their own, and the base's layout is the one of releases 1.0 and 1.1. One
item stays open, the global-route overflow against the adjusted capacity
before detailed routing; the detailed router closes both revisions with no
violation. The README of the repository gives the figures of both revisions
and the run that made them.

Layout A1 of the final (revision name ``final-a1``) adds ``CTRL.RESTORE_DIS``
to A0, the final of release 1.2, in the metal and via layers alone (section
"Metal-only changes (final revision)" below). Its own whole sign-off run
gives SIGNOFF PASS, with the base layers, pins and outline of A0 (run record
"Layout A1: CTRL.RESTORE_DIS in metal"). A1 has the same pins, supply
straps, feed points and port budgets as A0, and timing views of its own
layout (``make REVISION=final-a1 views``), so a parent that takes A0
takes A1 with its own views. Release 1.3 is commit e88bce2: one release run
from a clean checkout of it gave SIGNOFF PASS for the base, A0 and A1 with
the release bars, and A0's and A1's outline, pins and SRAM placement compare
identical with the base's.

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
synchronized inside the slice in its own clock domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Resets
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The core logic, then the SRAMs are cleared
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - The AXI4-Lite port only

The two minimums are equal in time, so one pulse can drive both pins. Either
reset can also be applied alone. Apply ``rst_n`` together with the link
reset of the partner on every channel. Each partner then resets its credit
count and drops every completion that it owes the slice. An output partner
may return its first credit from the eighth ``clk`` cycle after ``rst_n``
rises. The slice returns the request credits only after its SRAM clear, from
about 260 cycles after ``rst_n`` rises.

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
still hold lines of this slice's memory. Until software sets
``CTRL.FILTER_VALID`` again, every request goes to home. Software takes the
slice back into use in this order:

1. Poll ``STATUS`` until ``CLEAR_DONE`` is 1.
2. Make every compute die write back and drop every line of this slice's
   memory, and wait until those write-backs and drops have completed.
3. Write ``CTRL`` with ``FILTER_VALID`` set and ``DIRECT_EN`` and
   ``FORWARD_EN`` as wanted.

You must therefore give software a way to make every die write back and
drop those lines and to learn when the requests have completed. The full
sequence is in "Gardiner-RSF specification", Core reset alone.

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
     - Base, release run of commit d25e18c (release 1.2)
     - Final, release run of commit d25e18c (release 1.2)
   * - Setup slack (SS)
     - +19.1 ps
     - +19.9 ps
   * - Hold slack (FF)
     - +6.2 ps
     - +7.7 ps
   * - Static IR drop, worse rail
     - 1.62% (11.3 mV)
     - 0.96% (6.7 mV)
   * - Power
     - 239.2 mW, 211.4 mW of it in the SRAMs
     - 167.0 mW (166.6 mW at release 1.1, 242.0 mW at release 1.0)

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

Metal-only changes (final revision)
-----------------------------------

The final revision carries 208 clusters of spare cells, so that a
functional fix found after its base layers are fixed can be made in the
metal and via layers alone. "Gardiner-RSF specification", section "Spare
cells (final revision)", gives their mix, reach and names. Each cluster has
one flip-flop, one NAND, NOR, AOI, OAI, XOR and buffer, two inverters and a
tie-high and a tie-low cell. Every logic cell outside the SRAM channels has
a spare of every kind within 12 um, and every cell inside them within
60 um. ``build/final/place/spares.txt`` lists each cluster with its region
and centre.

A metal-only change starts from layout A0, the routed final of release 1.2
(commit d25e18c). Any later checkout that keeps the final's RTL and flow
rebuilds it with ``make REVISION=final finish``, since the repository
carries no tags. The finish stage writes the digest of its base layers to
``build/final/final/base_layers.sha256`` (every instance's master, place and
orientation, fillers and taps included). The Makefile holds A0's digest,
``97fa808a...``, and the change stops before it edits anything if the
rebuilt start differs.

The first change made this way is ``CTRL.RESTORE_DIS``, layout A1 of the
final (revision name ``final-a1``). You make such a change as follows:

1. Put the changed RTL files beside the released ones in a folder of their
   own (``rtl/final_a1/``) with a design file of their own
   (``design-final-a1.json``), and synthesize them with
   ``make REVISION=final-a1 synth``. A0 stays buildable from the same
   checkout.
2. ``make REVISION=final-a1 map`` finds the cut points. Synthesis is flat
   and names only registers, so ``scripts/eco_map.py`` finds the nets of
   A0's netlist that carry the change's terms by their values: it simulates
   A0's netlist and the changed RTL's netlist from the same random register
   states (16,384 patterns, biased so that the change's terms rise). It
   writes the patch (spare flip-flops by the register that each holds,
   gates by kind, pins moved) and passes only when every register and
   clock-gate enable of the changed netlist gets the same next state from
   the patched A0. A spare flip-flop holds its register's value, its QN
   gives the complement, and a register with a reset takes it through a
   gate in front of D, since the spare's scan pins stay on the tie net.
3. ``make REVISION=final-a1 metal-eco`` runs ``flow/metal_eco.tcl`` on A0's
   database. It takes for each gate the nearest free spare of its kind, or
   of a kind that stands in for it (a NOR2 as an OAI21 whose B pin the
   cluster's tie-high cell drives, a NAND2 as an AOI21 whose B pin stays on
   the tie-low net), and builds a tree of spare buffers for a net that
   spans the die. It moves the cut pins and removes the wiring of every net
   whose pins changed. Every other net's wiring is turned into special
   wiring, which the router leaves in place, because the router otherwise
   moves neighbours and clock trunks. The changed nets are then routed on
   M2 to M6 without timing, with antenna faults mended by metal bridges, so
   that no cell is added. A spare pin that the held wiring shuts in stops
   the router, and the stage then runs again without that spare.
4. ``make REVISION=final-a1 finish`` splices the changed nets' routes into
   A0's DEF (``scripts/splice_def.py``) and writes A1's database, netlist
   and base-layer digest, which must equal A0's.
5. The own checks are ``held-wiring`` (every net outside the change, the
   clock nets among them, and the power grid keep A0's wiring),
   ``a1-base-layers``, ``map-bad``, ``spare-check`` with the taken spares
   counted as used, ``route-gate``, ``clocks``, ``cut-slack`` (A0's slack
   through each candidate cut net) and ``new-paths`` (slack through every
   spare taken). Each check that the project wrote has a bad case that it
   must reject.

The change moves, adds, resizes and removes no cell. Its new wires and vias
lie on M1 to M6 and V1 to V5. M1 changes only where vias land on the spare
pins, which are on M1 in this kit. V6 and M7 change only where nets that the
change reroutes lose their old vias to M7 (three nets in A1), so 13 masks
change, M1 to M7 and V1 to V6, and the reserved M7 bands keep no new shape.
V7 to M9 keep A0's shapes. The spare flip-flops take the names of the
registers that they hold, because the sign-off command's equivalence pairs
registers by name; a name is no mask. The sign-off command judges the change
with ``signoff/gardiner_rsf-final-a1.toml``, which includes the same locked
limits and adds a ``[frozen]`` table whose start is A0's routed DEF, with
``base_layers``, ``pins`` and ``outline`` kept and the layers V7 to M9
frozen. Its equivalence check compares A1 with the netlist synthesized from
the changed RTL, and its ``rtl`` check with the changed RTL. Run record
"Layout A1: CTRL.RESTORE_DIS in metal" gives the change as made.
