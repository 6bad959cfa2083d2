Routed base with the hold ECO
=============================

Three faults of the first routed base were closed in this run: the M7 band
ends in the die margin, a hold miss that the route stage left at FF, and
three DRC rules that the whole sign-off run failed. The database of the flow
of commit 68978e6 is the one that the sign-off configuration names.

.. image:: images/base-routed-eco.png
   :width: 320

The picture shows the final layout with the six reserved M7 bands (grey)
running the whole height of the die.

M7 band ends
------------

The blockages had covered the core's height only, so the router ran 16 M7
wires across the band columns in the 1.08 um die margin. They now reach both
die edges. The floorplan check wants each band to do so, and the new band
check reads the final DEF::

    band-check: bands: pass (6 M7 bands from die edge to die edge)
    band-check: signal M7: pass (83064 M7 shapes, none in a band's columns)

The abstract in the hand-off views keeps them free too (0 M7 shapes inside
a band or beside its end).

Hold ECO
--------

With the bands moved, the route stage's extracted timing missed hold at FF
on a port input, where the global-route estimate that hold repair used had
been too slow. On the final database::

    Startpoint: req0_flit[94] (input port clocked by clk)
    Endpoint: gen_ingress[0].u_ingress.port_flit[94]$_DFF_P_
             -3.8   slack (VIOLATED)                  (hold, FF)

The new ``eco`` stage reads the route stage's SPEF, repairs hold to a 3 ps
margin in both modes with the global router following the edits, legalizes
the new and resized cells alone (the rest are locked), and routes the
touched nets again. On the final database it added 469 hold buffers and
resized 13 cells, and 465 nets were routed again, with 0 router violations.

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - Route stage
     - After the ECO
   * - Setup WNS, SS
     - +13.4 ps
     - +13.4 ps
   * - Hold WNS, SS
     - +16.2 ps
     - +22.0 ps
   * - Hold WNS, FF
     - -3.8 ps (TNS -3.8 ps)
     - +7.4 ps
   * - Shift mode hold, SS and FF
     - not measured
     - +22.0 ps, +7.4 ps
   * - Router violations, wiring faults, antennas
     - 0, 0, 0
     - 0, 0, 0

DRC of the whole sign-off run
-----------------------------

A whole sign-off run on the database with the first two fixes (commit
203122d, before the grid change) failed only DRC and the run record::

    FAIL  drc          3 of 6 items passed
      fail rule/M4.S.2: 1108 of 'Min. horizontal spacing between M4 : 40nm' at (114.94, 291.47) ...
      fail rule/M4.W.5: 150 of 'Min. horizontal width of M4 : 44nm' at (229.19, 32.27) ...
      fail rule/M7.W.2: 24 of 'Max. horizontal width of M7 : 640nm' at (31.76, 154.85) ...
      note: 149860 markers lie in 14 rules that stock blocks break too, and are not judged
    ERROR record       runs/signoff.csv has no row for gardiner_rsf-base

Every other check passed there, slack 36 of 36 and mutants included.

The M7 supply straps were 1.088 um wide, over the rule's 640 nm. Each rail
is now two 0.544 um straps 0.2 um apart (VDD, VDD, VSS, VSS), which keeps
1.088 um of M7 a rail and doubles the feed points to 192 a net. The M4
markers lay at the SRAMs' pin edges. The GDS merge drew each SRAM from its
LEF abstract, pins included, and the abstract's M4 supply pins start 24 nm
beside its 24 nm signal pins. The merge now draws each SRAM as its outline
alone, so that the DRC check draws the black box's pins itself and judges
markers among them as the abstract's own. LVS still traces every SRAM pin.
On the database with both changes, ``--only drc,lvs,ir,grid`` passed::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
      note: the deck ran on 162 of the die's 806 windows; --seed draws others
      note: 145090 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed  (1.62%, 11.3 mV, at 192 points a net)

Final database
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed base (9f59d9f)
     - This run (68978e6)
   * - Cells at the end (taps and fillers aside)
     - 122,107
     - 121,541
   * - Setup WNS, SS, extracted
     - +8.7 ps
     - +13.4 ps
   * - Hold WNS, SS and FF, extracted
     - +14.3 ps, +5.9 ps
     - +22.0 ps, +7.4 ps
   * - Global-route overflow, route stage
     - 57 (84 after repair)
     - 60 (95 after repair)
   * - Utilization, cells over core less SRAMs
     - 60.38%
     - 59.81%
   * - SLVT share of cells
     - 21.8%
     - 22.4%
   * - Port registers, farthest from the mean (SS, FF)
     - +20.0 ps, -16.3 ps
     - +8.3 ps, -10.6 ps
   * - SRAMs clocked early, SS
     - 50.6 to 92.2 ps
     - 60.8 to 90.8 ps

The final netlist is equivalent to the RTL, every control output is known
after reset, and all 16 chains flush.

Whole sign-off run
------------------

``signoff run signoff/gardiner_rsf.toml -j 12 --record`` on the final
database (commit 68978e6), 62 minutes, gave SIGNOFF PASS::

    PASS  lock, size, structure, placement, design, grid, bench, crossings, equiv, coverage
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 162 of the die's 806 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            note: survivor 15 (all): rtl/rsf_secded_repl_decoder.sv:46: bit 5 of a constant inverted ...
    PASS  exceptions, clocks, constrained, sdc, goals
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gardiner_rsf-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup slack +19.1 ps at SS and hold slack +6.2 ps at FF in the
functional mode (the worst of SS, TT and FF, both modes), static IR drop
1.62% (11.3 mV), power 239 mW at TT on the workload's activity (211 mW of
it in the SRAMs), 0 router violations, 0 DRC markers beyond a stock
block's (145,090 in the 13 rules that stock blocks break too), mutants 29
of 30 and control 20 of 20, coverage 99.68% of lines and 99.59% of
branches. Slack and IR drop rest on the SRAMs' typical-only views and are
estimates. The DRC deck ran on the 162 windows that the check draws, not on
the whole die.

Global-route overflow
---------------------

The route stage's global route ends one track over the adjusted capacity on
each of 60 gcell edges (95 after hold repair). Every such edge still has free
tracks, and the router stops there. These tries were judged at global route
on the tree stage's database of commit 203122d, where the flow's figure was
39:

.. list-table::
   :header-rows: 1

   * - Try
     - Overflow (tracks)
     - Result
   * - Layer reserves of the flow (0.25, 0.15, 0.10, 0.15)
     - 39
     - the router ends at round 26 of 50
   * - 100 rounds, early end off
     - 56
     - ends at round 26 again
   * - Reserves 0.05 lower on every layer
     - 31
     - 
   * - Reserves 0.15, 0.10, 0.05, 0.10
     - 23
     - 
   * - No reserve on the final global route
     - 0
     - detailed route 2.3 minutes instead of 1, 20,457 violations in its first round, SS setup +2.4 ps against +6.4 ps

Only a route without any reserve is free of overflow, at the cost of setup
margin and detailed-routing effort, so the flow keeps its reserves and the
overflow stays in ``signoff/pending``. The detailed router closes the
design with 0 violations.
