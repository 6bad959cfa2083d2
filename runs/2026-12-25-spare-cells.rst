Final revision: spare clusters and the SRAM gates' taps
========================================================

The final revision now carries 208 spare clusters, placed by the placement
stage before the timing-driven placement (``flow/spares.tcl``), and its SRAM
clock gates are fed through buffers of their own. This record gives the
spare plan as built, the cause of the port-register skew of release 1.1,
the attempts at it on the placed final, and the chosen fix. The released
figures are in run record "Release 1.2: spare clusters and port-register
skew".

Spare clusters
--------------

The lattice comes out of the floorplan as the placement stage finds it:
18 channels, 36 mouths and 12 regions (four bands, the ingress region, the
strips at the tiers' ends and two slivers above banks 3 and 4, where the
replacement tile is taller than the banks).

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Clusters
   * - South band
     - 256.2 x 11.9
     - 29
   * - Band between the south and middle tiers
     - 256.2 x 11.0
     - 27
   * - Band between the middle and north tiers
     - 256.2 x 8.9
     - 22
   * - North band
     - 256.2 x 15.1
     - 45
   * - Ingress region
     - 42.1 x 86.2
     - 35
   * - Strips at the ends of the tiers (five)
     - 3.8 or 8.7 wide, 86.2 high
     - 34
   * - Slivers above banks 3 and 4
     - 123.0 and 84.7 x 2.2
     - 16

The north band needs more clusters than its size suggests, because the
mouths of the north tier's channels take its lower 4 um and cut its rows.
The spread check (``make spare-check``) on the routed final of the working
build of commit 48e3b26 found the farthest of 94,338 logic cells outside the
channels 11.8 um from a spare of its worst kind (a tie-low cell), within the
12 um reach (6.1 um on average), and the farthest of 40,649 channel cells
53.6 um away, within 60 um (28.3 um on average). No spare cell reaches into
a channel or a mouth. With the ingress region's 35 clusters taken out
(``make spare-check-bad``) it found 11,601 cells beyond the reach on the
first placement and failed, as it must.

The farthest channel cells are the egress arbiters' priority registers,
which the placer puts in the replacement tile's east channel halfway up,
where the tile's two rows of SRAMs meet. No cluster can stand nearer,
because the rule keeps clusters out of the channels, so a metal-only change
of the egress arbiters needs the longer wire of the channel reach.

The placement stage first left the spare flops' clock pins open: its loop
tied every signal input of a cluster low, and the clock pin is of the clock
kind, so the loop passed over it. A whole sign-off run of that layout
(commit 48e3b26, working build, 27 checks passed) named them as undriven
in its structure check and failed its constraint check::

    FAIL  constrained  16 of 19 items passed, 4349 s
        fail clock/func: 208 register clock pins have no clock: spare_000_flop/CLK, spare_001_flop/CLK, ...
        fail registers: 208 registers are clocked in no mode: spare_000_flop/CLK, ...
    SIGNOFF FAIL gardiner_rsf-final (not signed off): 27 passed; failed: constrained

Since sign-off wants a clock at every register clock pin, the placement
stage now puts the spare flops' clock pins on ``clk``, the clock tree gives
them leaves like any register, and the clock-tree stage marks them
do-not-touch once the tree is built. That run's other checks passed on the
spares with no entry, among them equivalence, placement, crossings, power,
gatesim, DRC and LVS, with setup at +22.8 ps at SS and hold at +5.4 ps at
FF.

Port-register skew: cause
-------------------------

In release 1.1 sign-off's port-skew item for ``clk`` at SS read 41.4 ps
(limit 45.5 ps) at ``gen_bank[1].u_bank.u_tracker.valid[1]``, whose clock
runs under a BUFx4 tree net with six SRAM gates tapped on it. The own clock
report, which now takes the port registers as the specification defines
them, reads 41.1 ps on the same database (it read 10.6 ps over 1,084
registers before, because it left out the last register of each scan
chain, which drives ``scan_out`` in the functional mode).

On the placed final with spares, with the gates disconnected, the same
registers lie within 7 ps of the mean; with them, the registers below the
tapped nets are late by as much as their driver is weak. Measured at the
clock-tree stage on placement parasitics (the same estimate gave 41.2 ps
for release 1.1's database):

.. list-table::
   :header-rows: 1

   * - Tap net driver, SRAM gates on it
     - Registers below it, mean against all registers at SS
   * - BUFx4, one gate
     - +24.1 ps
   * - BUFx6f, one to three gates
     - +0.0 to +30.4 ps
   * - BUFx12f or BUFx16f, two or three gates
     - -4.9 to +11.9 ps

Each gate brings a 2.2 fF clock pin and a branch of up to 70 um (about
10 fF), so a weak driver's whole subtree slows by tens of picoseconds.

Attempts
--------

Each attempt changed the gate taps of the clock-tree stage on the same
placed final, and was judged by the own clock report at that stage.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Port skew at SS, FF (ps)
     - SRAM lead at SS (ps)
     - Longest branch (um)
   * - Release 1.1's taps, unlimited
     - +41.2, +18.5 (release 1.1's placement)
     - 50.0 to 94.8
     - 72.0
   * - At most two gates on a net
     - +30.9, +19.7
     - -7.7 to 100.0
     - 264.9
   * - At most three gates, taps within 30 ps
     - +34.6, +24.7
     - 49.5 to 106.0
     - 150.4
   * - The same with each tap net's driver sized up until its stage delay
       came back within 3 ps
     - +33.8, +32.3
     - 42.2 to 108.8
     - 150.4
   * - Budgets by driver: none on BUFx4, one on BUFx6f or BUFx8, three on
       BUFx12f and up
     - +28.5, +18.7
     - 45.8 to 108.1
     - 166.4
   * - Only drivers of BUFx12f and up, three gates each
     - +25.2, -21.3
     - -51.2 to 110.5
     - 286.9
   * - One buffer for each tap net's gates, or for each channel's gates
     - +40.2 or +41.8
     - down to -168.3 or 12.4
     - 84.4 or 256.3
   * - **A BUFx4 for each gate at its tap pin, taps 15 ps earlier**
     - **-11.5, -13.0**
     - **44.0 to 83.9**
     - **71.5**

Sizing the drivers did not help, because the branches' wire, not the
driver, set the delay, and even BUFx24 drivers left the stages 6 to 19 ps
slower. Limits and budgets moved the gates to farther taps, whose long
branches clocked some SRAMs late. A shared buffer at one sink of the net
drove branches of up to 84 um and left the tree as loaded as before. A
buffer of its own at each gate's tap puts one small input on the tree net,
at the pin that it taps, and drives the branch itself. It takes about
15 ps, which the earlier taps make up.

The chosen fix is in ``flow/cts.tcl``. On the routed final of commit
48e3b26 the own clock report reads port registers within 10.1 ps of the mean
at SS and 14.0 ps at FF, and SRAM leads of 48.6 to 97.5 ps at SS and 34.9 to
70.6 ps at FF::

    clocks: slow clk 1099 port registers, farthest +10.1 ps from the mean (u_egress.u_ha.port_flit[19]$_SDFF_PP0_)
    clocks: fast clk 1099 port registers, farthest +14.0 ps from the mean (u_egress.u_ha.port_flit[109]$_SDFF_PP0_)
    clocks: slow 40 SRAMs clocked early by 48.6 to 97.5 ps, mean 74.4 ps
    clocks: fast 40 SRAMs clocked early by 34.9 to 70.6 ps, mean 51.1 ps

The flow's own figures of that build are +27.8 ps of setup at SS after the
route stage and +20.2 ps after the ECO stage, which repaired the hold
margin, with +6.2 ps of hold at FF. The global route of the route stage
ends with 24 gcell edges one track over the adjusted capacity (37 after the
hold repair), against 44 and 78 in release 1.1.

A second build of the same commit from the clock-tree stage on, in a build
folder of its own, gave a DEF identical to the first and the same
base-layer digest (``5fb67c42...``).

Not checked here
----------------

The attempts were judged at the clock-tree stage only. Only the chosen one
was routed. A first routed build with the chosen taps, made before every
spare cell was kept out of the mouths, read +8.2 ps of setup after the
route stage on the ingress input paths, and was not signed off.
