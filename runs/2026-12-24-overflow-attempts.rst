Global-route overflow: three attempts at its hot spots
=====================================================

The route stage's global route ends with a few tracks of overflow against
the adjusted capacity, one track on each of a few dozen gcell edges, every
such edge still with free tracks of its own layer. The detailed router then
closes the design with no violation. Earlier tries changed only the layer
reserves and the router's rounds; these three attack the hot spots
themselves. Each was judged on the final revision, which is the denser, by
a full run from the floorplan through detailed routing with 4 threads, from
the synthesized netlist of the final's signed-off run (commit 5f3a31b), and
compared with that run.

Where the overflow lies
-----------------------

The congestion report of the final's route stage (written after hold repair)
lists 53 overflowing gcell edges. 35 of them lie in the SRAM channels or
within 1.5 um of them, mostly at the channels' mouths, where the channels
open into the horizontal bands, and the rest in the bands beside them. 26
of the 35 lie under a reserved M7 band. The bands were placed at an even
pitch of 42.7 um, and the SRAM channels repeat at 40.4 um, so every channel
of the south and north tiers and both of bank 3 lie under a band. The
interface nets of the SRAMs leave a channel vertically, and under a band
they cannot use M7.

Attempts
--------

1. M7 bands over SRAMs. Each band centred on a seam where two SRAMs of the
   south tier stand back to back, and the last over the easternmost SRAM
   column, so that no band covers an entry SRAM's channel (one covers part
   of a replacement SRAM channel in the middle tier). The M7 supply groups
   were spread over the new gaps, 192 feed points a net as before.
2. Channel mouths kept free of cells. A soft placement blockage over each
   of the 40 channel ends, 3 um into the channel and 2 um into the band
   beyond the keep-out, so that the placer leaves the turning nets room.
3. Attempt 2 with a smaller reserve in the mouths. With no cells in a
   mouth, no pin needs the reserve there, so the mouths were given a
   region adjustment of 0.05 on M2 to M7 in place of the layers' 0.10 to
   0.25.

.. list-table:: Final revision, route stage
   :header-rows: 1

   * - Run
     - Overflow, first global route (tracks)
     - Overflow after hold repair (tracks)
     - Setup WNS at SS, extracted (ps)
     - Hold WNS at FF, extracted (ps)
     - Router violations
   * - Signed-off final (reference)
     - 23
     - 55
     - +5.7
     - +4.0
     - 0
   * - 1. bands over SRAMs
     - 25
     - 43
     - +14.9
     - +0.1
     - 0
   * - 2. mouths free of cells
     - 38
     - 69
     - +10.8
     - -2.6
     - 0
   * - 3. mouths free, smaller reserve there
     - 7,600
     - 8,389
     - +9.7
     - +3.6
     - 0

Result
------

None of the three clears the overflow. Moving the bands lowers it after
hold repair (43 against 55) and leaves the first route where it was; the
hot spots move to the mouths of the channels that are now free of bands
and to the SRAMs' lower edges. Keeping the mouths free of cells pushes the
same logic into the channels' inner parts and raises the overflow. The
region adjustment of attempt 3 made the router's capacity there collapse
instead of grow, which the router's log does not explain; it was not
taken further.

No attempt was adopted. The bands would have to move in both revisions,
which changes what the parent routes around and the signed-off base, for
12 tracks after hold repair and none in the first route. Setup differences
of 5 to 10 ps between these runs are within what an unrelated placement
change moves. The overflow stays listed in ``signoff/pending`` with the
figures of the reference run, and the README lists it as open.
