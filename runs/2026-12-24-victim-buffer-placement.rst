Victim-buffer placement
=======================

In the final's signed-off build the placer puts each bank's victim-buffer
registers by wire length and timing. Their mean lies 60 to 90 um from their
bank's tracker in banks 0, 1 and 5, and none of them use the room that the
base kept free in the band under each bank tile. Three runs tried to hold
the buffers in that room. Each ran on the final revision from the
floorplan through the route stage's global route, with 4 threads, from the
synthesized netlist of the signed-off run (commit 5f3a31b), and was stopped
once the global route showed the result.

The first try showed that the scan stage dropped a cell's fence, because it
makes each scan flop anew: only the buffers' clock gates stayed in it. The
runs below carry the fence over to the new flop.

.. list-table:: Final revision, route stage
   :header-rows: 1

   * - Run
     - Setup WNS at SS, placement (ps)
     - Setup WNS at SS, global route before and after repair (ps)
     - Overflow at the last round seen (tracks)
   * - Signed-off final, placed by wire length (reference)
     - +63.8
     - -55.5, -5.9
     - 23
   * - Buffer registers fenced, 16 x 11 um a bank (66% full)
     - +71.1
     - -196.8, -129.8
     - 1,267 and falling slowly
   * - Buffer and tracker registers fenced, 32 x 11 um a bank (68% full)
     - +67.3
     - -303.0, -175.6
     - 25,102
   * - Buffer registers in an inclusive region, 48 x 11 um a bank
     - +64.1
     - -391.9, not reached
     - 6,879

Placement timing looks the same in every run, but the global route does
not. With the 16 um fence, 329 of the 834 overflowing gcell edges lie within
5 um of a fence. Each buffer has about 320 registers whose outputs go to the
buffer compare and the drain comparators in the bank's pipeline, which sit
in the channels and the band, and all those nets leave a small box in a
band that already carries the steering broadcast and the egress merge. The
wider and the inclusive regions spread the same nets over more of the band
and fared worse.

The final revision therefore keeps the placer's placement, and the
distance from buffer to tracker stays listed as a weakness in the README.
Timing closes with the buffers where the placer puts them (setup +10.4 ps,
hold +2.7 ps at sign-off). The three fence runs were not routed in detail,
and no run tried to move the bank's compare logic together with its buffer,
because synthesis is flat and leaves those cells without a unit's name.
