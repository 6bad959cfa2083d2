Congestion, threshold mix and power grid of the base placement
==============================================================

The trial placement overflowed its global route by 587 tracks and placed
more RVT than LVT cells. These runs, each from synthesis through a global
route (``make place groute``, four threads), found the causes. Global-route
figures are those of the trial global route after placement.

Causes
------

Of the 587 tracks, 420 sat in the gcells just inside an SRAM's pin edge.
The SRAMs block M1 to M4, so the global router charges the access to their
M4 pins to M6, where those gcells have room for six tracks. The detailed
router reaches the pins on M4 from the channel. Removing every M6 power
strap only took the overflow from 587 to 479 tracks, so the straps were not
the cause and stayed.

Offered LVT, RVT and SLVT, synthesis prices only the leakiest twin of a
cell, so it took RVT for every gate with slack and LVT for the flops alone,
and placement repair then swapped most cells back. The placer's own
resizing added 6% of cell area and about 3,300 buffers that the later
repairs did not remove.

The first IR estimate (own script, placement parasitics, activity 0.2
assumed) read 3.1% on VDD and 4.8% on VSS. Its worst points were single
clock gates, which carry a whole gated clock net before the tree is built.
Counted as sign-off counts it, with the specification's SRAM power added to
the Liberty power of each SRAM (about 310 mW in all), the old grid dropped
4.2% per rail at the parent's 40 um M8 pitch.

Fixes
-----

* Synthesis reads LVT and SLVT only, and layout bars RVT.
* The timing-driven placer no longer resizes or buffers on its own.
* Routing adjustment 0.25 on M2 to M4 and 0.15 on M5 and M7, 0.10 on M6.
  M5 to M7 hold no cell pins, so the detailed router fills more of their
  tracks.
* M5 strap pairs every 2.7 um instead of 5.4 um, and M7 straps 1.088 um wide
  instead of 0.544 um.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial placement (00ea259)
     - After (81850ba)
   * - Synthesized cells
     - 103,425
     - 100,753
   * - Placed cells (added in layout)
     - 118,733
     - 112,304 (11,350)
   * - Threshold mix, placed
     - LVT 35.7%, RVT 51.7%, SLVT 12.6%
     - LVT 82.3%, SLVT 17.7%
   * - Placement WNS, SS
     - +50.0 ps
     - +67.3 ps
   * - Global-route WNS, SS
     - +4.1 ps
     - -17.2 ps (the same path moved 15 to 30 ps between near-equal runs)
   * - Overflow M2/M3/M4/M5/M6/M7
     - 15/51/32/8/475/6 = 587
     - 3/13/4/0/2/0 = 22
   * - IR estimate at a 40 um feed pitch, sign-off power
     - 4.21% VDD, 4.19% VSS
     - 2.29% VDD, 2.27% VSS

The routing cost of the denser grid is 3.6% of the M3, 3.9% of the M4,
10.4% of the M5 and 8.1% of the M7 resource.

Not fixed
---------

A global route free of overflow was not reached. A per-region adjustment
can only lower capacity, and lowering it everywhere but at the SRAM pin
edges gave 3,344 tracks of M6 overflow. Routability-driven placement made
it worse (815), and raising the bands between tiers to 15.4 um gave 209
tracks and -51.5 ps. The remaining overflow stands in ``signoff/pending``.
The IR figures are own estimates. Sign-off's figures are in the record of
the first routed base.
