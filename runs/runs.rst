Runs
====

Every run that decided something, newest last. WNS and TNS are setup
figures at SS 0.63 V 100 C in the functional mode, with OCV and uncertainty,
on the parasitics of the stage reached (ideal clocks before the clock tree).
Hold is judged from the clock tree on. Overflow is that of a trial global
route. Area is the standard-cell area. Figures that rest on the SRAMs'
typical-only timing are estimates. ``signoff.csv`` beside this file is
written by ``signoff run --record`` (``make signoff``), and a release run
(``make signoff RELEASE=1``) compares its own figures with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, eight banks
     - RTL of a13429c, before its last bank edits
     - synthesis
     - -241 (ideal wires)
     - 
     - not judged
     - 
     - 
     - 16,178
     - `First synthesis <2026-12-23-first-synthesis.rst>`_
   * - Trial placement, eight banks
     - 00ea259
     - placement, trial global route
     - +50.0 (placement), +4.1 (global route)
     - 0
     - not judged
     - 587
     - not routed
     - 15,441 synthesized, 18,157 placed
     - `Trial placement <2026-12-23-trial-placement.rst>`_
   * - Congestion, threshold mix and grid
     - 81850ba
     - placement, trial global route
     - +67.3 (placement), -17.2 (global route)
     - -89.9 (global route)
     - not judged
     - 22
     - not routed
     - 15,130 synthesized, 17,734 placed
     - `Congestion and Vt <2026-12-23-congestion-and-vt.rst>`_
   * - First routed base, first pass
     - 4250ef0 with the SRAM rows parted
     - detailed route, GDS
     - +36.2 (extracted)
     - 0
     - FF -2.0, TNS -3.6
     - 59 (route stage)
     - 0
     - 134,318 cells
     - `First routed base <2026-12-23-first-routed.rst>`_
   * - First routed base, second pass
     - 9f59d9f
     - detailed route, GDS
     - +8.7 (extracted)
     - 0
     - FF +5.9, SS +14.3
     - 57 (route stage)
     - 0
     - 18,736 (122,107 cells)
     - `First routed base <2026-12-23-first-routed.rst>`_
   * - Routed base, bands to the die edge, hold ECO
     - 203122d
     - detailed route, ECO, GDS, whole sign-off run
     - +6.4 (extracted)
     - 0
     - FF +7.7, SS +23.8
     - 39 (route stage)
     - 1,282 markers in 3 rules beyond a stock block's
     - 18,942 (125,887 cells)
     - `Routed base with the hold ECO <2026-12-23-routed-eco.rst>`_
   * - Routed base, split M7 rails, SRAM outlines in the GDS
     - 68978e6
     - detailed route, ECO, GDS, whole sign-off run (SIGNOFF PASS)
     - +13.4 (extracted), +19.1 (sign-off)
     - 0
     - FF +7.4, SS +22.0
     - 60 (route stage)
     - 0 beyond a stock block's
     - 18,559 (121,541 cells)
     - `Routed base with the hold ECO <2026-12-23-routed-eco.rst>`_
   * - Routed base, DRC on two more window draws
     - flow of 68978e6 (identical DEF at 5f3a31b)
     - sign-off DRC check alone, seeds 2 and 3
     - 
     - 
     - 
     - 
     - 0 beyond a stock block's in each draw
     - 
     - `DRC on other windows <2026-12-24-drc-seeds.rst>`_
   * - First build of the final revision
     - 5f3a31b (RTL of ba4f286)
     - detailed route, ECO (no change), GDS, whole sign-off run
     - +5.7 (extracted), +10.4 (sign-off)
     - 0
     - FF +4.0, SS +7.0
     - 23 (route stage)
     - 0 beyond a stock block's
     - 20,134 (131,744 cells)
     - `First build of the final revision <2026-12-24-final-first.rst>`_
   * - Final, M7 bands over SRAMs (overflow attempt 1)
     - 71949c9 with the bands moved (not adopted)
     - detailed route
     - +14.9 (extracted)
     - 0
     - FF +0.1, SS +9.6
     - 25 (route stage), 43 after hold repair
     - 0 router violations
     - 
     - `Overflow attempts <2026-12-24-overflow-attempts.rst>`_
   * - Final, channel mouths free of cells (overflow attempt 2)
     - 71949c9 with 40 soft blockages (not adopted)
     - detailed route
     - +10.8 (extracted)
     - 0
     - FF -2.6, SS +5.0
     - 38 (route stage), 69 after hold repair
     - 0 router violations
     - 
     - `Overflow attempts <2026-12-24-overflow-attempts.rst>`_
   * - Final, mouths free with a smaller reserve there (overflow attempt 3)
     - 71949c9 with region adjustments (not adopted)
     - detailed route
     - +9.7 (extracted)
     - 0
     - FF +3.6, SS +11.1
     - 7,600 (route stage), 8,389 after hold repair
     - 0 router violations
     - 
     - `Overflow attempts <2026-12-24-overflow-attempts.rst>`_
   * - Final, victim buffers fenced in the bands (three runs)
     - 31faf73 with fences (not adopted)
     - route stage, global route
     - -129.8 to -175.6 (global route after repair)
     - 
     - 
     - 1,267 to 25,102
     - not routed
     - 
     - `Victim-buffer placement <2026-12-24-victim-buffer-placement.rst>`_
   * - Routed final, DRC on two more window draws
     - flow of 5f3a31b (unchanged at b8559ad)
     - sign-off DRC check alone, seeds 2 and 3
     - 
     - 
     - 
     - 
     - 0 beyond a stock block's in each draw
     - 
     - `DRC on other windows <2026-12-24-drc-seeds.rst>`_
   * - Release run of both revisions, clean checkout
     - 2385d5b
     - synthesis to GDS and views, own checks, whole sign-off run of each with the release bars
     - base +19.1, final +10.4 (sign-off)
     - 0
     - FF: base +6.2, final +2.7
     - 60 and 23 (route stage), pending
     - 0 beyond a stock block's
     - base 18,558, final 20,134
     - `Release run <2026-12-24-release-run.rst>`_
   * - Final bench, reference model states
     - 79663a2
     - bench, coverage and mutant checks of the final, run alone
     - 
     - 
     - 
     - 
     - 
     - 
     - `Final revision's function checks <2026-12-24-final-bench.rst>`_
   * - Final random run, seeds 1 to 10, reference-model fix
     - 540df2d
     - debug build of the final bench, random run alone
     - 
     - 
     - 
     - 
     - 
     - 
     - `Final random run with other seeds <2026-12-24-model-launch-order.rst>`_
   * - Release 1.0: release run of both revisions, clean checkout
     - 540df2d
     - synthesis to GDS and views, own checks, whole sign-off run of each with the release bars: SIGNOFF PASS for both
     - base +19.1, final +10.4 (sign-off)
     - 0
     - FF: base +6.2, final +2.7
     - 60 and 23 (route stage), pending
     - 0 beyond a stock block's
     - base 18,558, final 20,134
     - `Release 1.0 <2026-12-24-release-1.0.rst>`_
   * - Final: SRAM clock gates, four clock-tree layouts
     - ae36963 to 6aa0259 and the gate placement after it
     - clock trees to GDS of the final; partial sign-off run (power, slack, clocks) of one layout
     - +6.8 (flow, last layout)
     - 0
     - FF +7.3 (flow, last layout)
     - 44 and 78 (route stage), pending
     - not run
     - 
     - `Final revision: SRAM clock gates <2026-12-25-sram-clock-gates.rst>`_
   * - Release 1.1: release run of both revisions, clean checkout
     - f9e659b
     - synthesis to GDS and views, own checks, whole sign-off run of each with the release bars: SIGNOFF PASS for both; final 166.6 mW at TT
     - base +19.1, final +20.5 (sign-off)
     - 0
     - FF: base +6.2, final +4.5
     - 60 and 44 (route stage), pending
     - 0 beyond a stock block's
     - base 18,558, final 20,381
     - `Release 1.1 <2026-12-25-release-1.1.rst>`_
   * - Final: spare clusters, SRAM gate taps (eight tap schemes at the clock-tree stage, one routed), whole sign-off run
     - a83848c to 48e3b26
     - synthesis to GDS and views of the final, own checks, whole sign-off run
     - final +22.8 (sign-off)
     - 0
     - FF: final +5.4
     - 24 and 37 (route stage), pending
     - 0 beyond a stock block's
     - final 20,667 (282 of spares)
     - `Final revision: spare clusters and the SRAM gates' taps <2026-12-25-spare-cells.rst>`_
   * - Release 1.2: release run of both revisions, clean checkout
     - d25e18c
     - synthesis to GDS and views, own checks, whole sign-off run of each with the release bars: SIGNOFF PASS for both; final port-register skew 32.7 ps at SS
     - base +19.1, final +19.9 (sign-off)
     - 0
     - FF: base +6.2, final +7.7
     - 60 and 24 (route stage), pending
     - 0 beyond a stock block's
     - base 18,558, final 20,678
     - `Release 1.2 <2026-12-25-release-1.2.rst>`_
   * - Layout A1: CTRL.RESTORE_DIS in metal (three cuts, three top layers judged), whole sign-off run of A1
     - e28d9da to f890fef
     - mapping onto A0, spares and routing of the changed nets, A1's DEF and GDS, own checks, whole sign-off run of A1: SIGNOFF PASS; frozen check: base layers unchanged, 100 nets rerouted
     - A1 +17.9 (sign-off); new paths +10.9 (own)
     - 0
     - FF: A1 +7.7
     - as A0 (only the changed nets routed)
     - 0 beyond a stock block's
     - A1 20,678 (A0's cells)
     - `Layout A1: CTRL.RESTORE_DIS in metal <2026-12-25-layout-a1.rst>`_
   * - Release 1.3: release run of the base, A0 and A1, clean checkout
     - e88bce2
     - synthesis to GDS and views of the base and A0, A1 by the metal-only stage, own checks, whole sign-off run of each with the release bars: SIGNOFF PASS for all three
     - base +19.1, A0 +19.9, A1 +17.9 (sign-off)
     - 0
     - FF: base +6.2, A0 +7.7, A1 +7.7
     - 60 and 24 (route stage), pending
     - 0 beyond a stock block's
     - base 18,558, A0 and A1 20,678
     - `Release 1.3 <2026-12-25-release-1.3.rst>`_
   * - Release 1.4: both revisions laid out anew (port at a core reset, egress first class, final with CTRL.RESTORE_DIS in its RTL, base on the frozen pins)
     - 3e0220f
     - synthesis to GDS, own checks of both routed designs, DEF comparison; make signoff at e4a86c9: base 23 groups passed (slack, bench, gate-level, mutants, DRC, IR 1.64%) before the out-of-memory killer ended it, final 9 groups passed before it was stopped in its testbench builds; neither finished
     - base +3.6, final +6.4 (flow, extracted)
     - 0
     - FF: base +8.0, final +5.2 (flow)
     - base 76, final 48 (trial); 128 and 205 in the route stage, pending
     - base: sign-off's drc group passed; final not run
     - base 19,226, final 20,662 (routed)
     - `Release 1.4 <2026-12-26-release-1.4.rst>`_
   * - Release 1.4: whole sign-off runs of both revisions on the layouts of commit 3e0220f
     - 906df23
     - make signoff in a working checkout, on the layouts that the run of e4a86c9 had built: own checks, SIGNOFF PASS for the base (28 checks) and the final (28 checks), DEF comparison passes
     - base +13.2, final +17.4 (sign-off)
     - 0
     - FF: base +7.6, final +3.4 (sign-off)
     - 128 and 205 in the route stage, pending
     - 0 beyond a stock block's
     - base 19,226, final 20,662 (routed)
     - `Release 1.4 <2026-12-26-release-1.4.rst>`_
   * - Release 1.4 from a clean checkout: throughput parts in turns, both revisions rebuilt
     - ca300cc
     - make signoff RELEASE=1 in a clean clone with an empty build folder: own checks, SIGNOFF PASS for the base (29 checks) and the final (29 checks), record check included, DEF comparison passes
     - base +13.2, final +17.4 (sign-off)
     - 0
     - FF: base +7.6, final +3.4 (sign-off)
     - 128 and 205 in the route stage, pending
     - 0 beyond a stock block's
     - base 19,226, final 20,662 (routed)
     - `Release 1.4 from a clean checkout <2026-12-27-release-1.4-clean.rst>`_
   * - AXI4-Lite port's capture at the handshake: bench payload after each handshake, port mutants
     - 7551726
     - bench only: own mutants of the port (both revisions, twelve runs each, bench of b4b7d0d and of 7551726), sign-off function checks of both revisions; CI at 35baa8e passes, and the gate-level check on its routed netlists (24 of 24 on each revision)
     - 
     - 
     - 
     - 
     - 
     - 
     - `The AXI4-Lite port's capture at the handshake <2026-12-27-port-capture.rst>`_
