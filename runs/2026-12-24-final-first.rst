First build of the final revision
=================================

The final revision adds a victim buffer of four slots to each bank (RTL of
commit ba4f286, selected by ``design-final.json``). It was built once at
full size on the frozen outline, pins and SRAM placement, from synthesis to
the GDS, with the flow of commit 5f3a31b (``make gds REVISION=final`` in a
clean clone, 4 threads), and then given a whole sign-off run. This record
gives the synthesis, placement and routed figures against the base,
the own checks, and the sign-off lines.

.. image:: images/final-routed-layout.png
   :width: 360
   :alt: Routed final revision without its wiring

The picture (``make picture REVISION=final``) shows the placed cells, the
SRAM outlines, the reserved M7 bands and the pins, with the wiring left out.
The room that the base kept free under each bank tile (black in the base's
picture) now holds cells.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Change
   * - Synthesized cells
     - 100,753
     - 107,750
     - +6,997 (+6.9%)
   * - Synthesized cell area
     - 15,129.9 um2
     - 16,223.3 um2
     - +1,093.4 um2
   * - Scan-inserted cell area
     - 16,724.8 um2
     - 17,927.8 um2
     - +1,203.0 um2 (budget 1,272)
   * - Utilization by the specification's rule
     - 53.90%
     - 57.78%
     - at most 58%
   * - SLVT share, synthesized
     - 13.1%
     - 7.7%
     -

Synthesis is flat, so only registers keep their unit's name. The flops by
unit, counted from the two synthesized netlists:

.. list-table::
   :header-rows: 1

   * - Unit
     - Base
     - Final
     - Change
   * - victim buffers (8)
     - 0
     - 2,560
     - +2,560 (320 a bank)
   * - eviction engines (8)
     - 1,000
     - 0
     - -1,000 (125 a bank)
   * - bank pipeline registers
     - 5,760
     - 5,728
     - -32
   * - trackers, input and output queues, ingress, egress, registers
     - 15,342
     - 15,342
     - 0
   * - all flops and clock gates
     - 22,102
     - 23,630
     - +1,528

The 320 flops a bank are the four slots' entry fields, masks and state, the
4 x 8 matrix and the free operation's state. The whole change lands at
+150 um2 a bank of scan-inserted cells, inside the 160 um2 that the frozen
outline gives, and the cell count stays under the 110,000 that sign-off fits
in one level.

Placement, clock trees and routing
----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (flow of 68978e6)
     - Final
   * - Placement, SS setup WNS
     - +61.9 ps
     - +63.8 ps, 0 failing ends
   * - Cells after placement and repair
     - 112,464 (17,741 um2, 57.17%)
     - 120,753 (18,973 um2, 61.15%)
   * - Clock trees, SRAMs clocked early at SS
     - 40.3 to 72.8 ps
     - 33.7 to 75.9 ps
   * - Global route overflow, route stage (after hold repair)
     - 60 (95)
     - 23 (55)
   * - Extracted SS setup WNS, route stage
     - +13.4 ps
     - +5.7 ps
   * - Extracted FF hold WNS, route stage
     - -3.8 ps
     - +4.0 ps
   * - Hold ECO
     - 469 buffers, FF hold +7.4 ps
     - no change (no end under the 3 ps margin)
   * - Router violations
     - 0
     - 0
   * - Final cells, SLVT share
     - 121,541, 22.4%
     - 131,744, 19.4%
   * - Routed utilization
     - 59.81%
     - 64.89%

The worst setup path of the routed final is a port input, as in the base:
``req2_valid`` to the fabric credit counter of ingress 2, with 360 ps of
input delay, a chain of full adders and two hold buffers that the hold
repair put on the path for the input's 0 ps minimum delay::

   Startpoint: req2_valid (input port clocked by clk)
   Endpoint: gen_ingress[2].u_ingress.fabric_credits[3]$_SDFF_PP0_
    360.0  716.1 v input external delay
     54.2  905.0 ^ _160232_/CON (FAx1_ASAP7_75t_L)
     25.6 1104.1 v hold92071/Y (HB1xp67_ASAP7_75t_L)
     77.3 1181.4 v hold88568/Y (HB4xp67_ASAP7_75t_L)
           1181.4   data arrival time
           1187.1   data required time
              5.7   slack (MET)

The victim buffers' own paths have over 60 ps of slack at placement. The
longest of them run from one bank's back-invalidate valid through the
egress arbiter's grant into the other banks' next-die registers (+100 ps at
placement).

Own checks
----------

All on the final's database in the clean clone:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - DEF comparison with the base (``make def-compare``)
     - PASS: die area, 1,201 pins (signal and supply), 40 SRAMs identical
   * - Floorplan and scan check
     - PASS after its scan-enable search was made deeper (below); 57.78% at
       most 58%; 16 chains, 23,382 scan flops
   * - Routed gate, both modes
     - PASS: 0 router violations, every net routed, func SS setup +5.7 ps,
       FF hold +4.0 ps
   * - Clock report
     - PASS: port registers within +13.0 / -14.1 ps of the mean (limit 30)
   * - Utilization and threshold mix
     - PASS: SLVT 19.4% (limit 32%)
   * - M7 band check
     - PASS: 6 bands die edge to die edge, no signal metal inside
   * - Equivalence of the routed netlist with the RTL
     - equivalent
   * - Reset check and scan flush of the stitched netlist
     - PASS, all 16 chains shift their pattern through

The floorplan check first failed on the final: it followed the scan enable
up to 16 buffers back from each chain's output gate, and on three chains the
scan enable's repair tree is deeper. The search now goes 64 deep, as the
clock's does, and all chains trace to their ports.

Sign-off
--------

Whole run ``signoff run signoff/gardiner_rsf.toml -D revision=final -j 10
--record`` in a clean clone of commit 5f3a31b, 71 minutes::

   PASS  lock, design, size, placement, structure, equiv, grid, crossings, lvs
   PASS  electrical, parasitics, slack (36 of 36), corners, power, macros, rtl
   PASS  ir, routing, drc (3 of 3), exceptions, constrained, clocks (16 of 16), sdc, goals
   FAIL  bench        12 of 16 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      16 of 24 items passed
           note: 149923 markers lie in 14 rules that stock blocks break too, and are not judged
   figures: setup_slack_ns=0.010362 hold_slack_ns=0.0027 power_mw=241.26
   SIGNOFF FAIL gardiner_rsf-final (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (whole run, flow of 68978e6)
     - Final (this run)
   * - Setup slack, SS, worst mode
     - +19.1 ps
     - +10.4 ps
   * - Hold slack, FF (SS)
     - +6.2 ps (+21.6 ps)
     - +2.7 ps (+5.3 ps)
   * - Static IR drop, worse rail
     - 1.62%
     - 1.61% (11.3 mV)
   * - Power at TT, workload
     - 239 mW
     - 241 mW (211 mW SRAM)
   * - Port skew (sign-off)
     - 
     - 27.6 ps of 30
   * - DRC beyond a stock block's
     - 0
     - 0 (162 of 806 windows)

Slack, IR drop and power rest on the SRAMs' typical-only views and are
estimates. The figures were recorded in ``runs/signoff.csv``.

Misses
------

The four failed checks are all in the testbench, and each is listed in
``signoff/pending`` under ``gardiner_rsf-final``. Three runs (directed,
eviction, cases) still hold base-only expectations that the final's decision
table changes: a miss to a full set with the engine busy goes home in the
base, while in the final a free slot takes the victim and the request goes
direct; a re-read of the victim by its holder restores it; a released
victim keeps no way. The random run stops where its reference model keeps
64 bank states and 77 fit the pins. The coverage and mutant checks need
every run to pass and were not measured, and the gate-level runs fail in the
same four runs on both netlists. The final's directed tests for its review
findings are not written yet. Hold at FF is +2.7 ps, under the 3 ps margin
that the hold ECO aims at, with no end failing.
