Gardiner-RSF integration notes
==============================

Gardiner-RSF is the snoop filter slice for one pair of DDR5 channels, and
the I/O die carries four of them. Each is one hard macro, ``gardiner_rsf``,
about 252 um by 302 um in ASAP7, with its fabric channels on the west edge,
its memory-controller and home-agent channels on the east edge, and its
register, clock, reset and scan pins on the south edge. These notes give
what you need to place and connect it. Port behaviour is specified in
"Gardiner-RSF interface", and the internal design in "Gardiner-RSF
specification".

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
and the logic bands, because M4 is blocked in front of an SRAM. The
request channels sit in front of the middle tier, beside the ingress
buffers, and the other channels in front of the bands that hold their port
registers. At a pin on every second M4 and M6 track the 789 west pins take
about 45 um of edge. The pin positions freeze with the base revision, and
the final revision keeps them exactly.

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
``clk`` divided by two outside the slice, 1.818 ns, and you deliver it with
its rising edges aligned with every second rising edge of ``clk`` at the
pins. The slice times every path between the two clocks as a synchronous
path and has no synchronizer between them. Its constraints take both clocks
as aligned at the pins, so any skew between them there comes off the
crossing paths. Keep that skew within the hold uncertainty of 8 ps, or give
your figure to the block owner so that the crossings are timed again. In
scan shift both clocks run at 100 MHz.

Resets and links
----------------

``rst_n`` must be low for at least 8 ``clk`` cycles and ``aresetn`` for at
least 4 ``aclk`` cycles, and either can be applied alone or with the other.
Apply ``rst_n`` together with the link reset of the partner on every
channel. Each partner then resets its credit count and drops every
completion that it owes the slice. An output partner may return its first
credit from the eighth ``clk`` cycle after ``rst_n`` rises, and the slice
returns the request credits only after its SRAM clear, from about 260
cycles after ``rst_n`` rises.

The compute dies must keep the rules given in "Gardiner-RSF interface",
Rules of the die side. The slice also assumes that a die that receives a
forwarded read for a line that it doesn't hold passes it to home. Presence
is tracked per 4 KB region, so this case is common.

After a core reset, software must follow the sequence in "Gardiner-RSF
specification", Core reset alone. You must therefore give software a way to
make every compute die write back and drop the lines of this slice's memory
and to learn when those requests have completed. Until software sets
``CTRL.FILTER_VALID``, every request goes to home.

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
0.64 um wide. Your M8 straps must
cross them at a pitch of 40 um or less, with a via stack at every crossing.
The slice's IR analysis takes the crossings of a 40 um pitch as its only
sources, in eight rows from 20 um above the core's south edge. Its 3% limit
on each rail is the slice's own share, from those points down, so the drop
of your grid down to the crossings must fit in the rest of the die's
budget. A wider M8 pitch needs a new IR analysis of the slice.

At that pitch the static drop of the routed base is 1.62% (11.3 mV) on the
worse rail, from the sign-off run at the typical corner with the workload's
activity. It counts every SRAM at its Liberty power plus the power in the
table below, and rests on the SRAMs' typical-only views, so it is an
estimate.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Count at eight banks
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

At four banks the SRAMs take half of that. The standard-cell power is set by
the activity of the testbench's workload run.

Scan
----

The slice has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains 0 to 14 hold the ``clk`` registers and chain 15 the ``aclk``
registers. Hold ``scan_en`` low in the functional mode. While it is high,
the SRAMs are disabled and the clock gates are open.
