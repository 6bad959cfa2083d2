Release 1.3: layout A1 with CTRL.RESTORE_DIS
============================================

``make signoff RELEASE=1`` was run once in a clean clone of commit e88bce2,
with an empty build folder and 10 sign-off jobs. It built the base and the
final (layout A0) from synthesis to the GDS and the hand-off views, then
layout A1 from A0's routed database by the metal-only stage, ran the own
checks of each routed design and each one's whole sign-off run with the
release bars, and compared the DEFs of A0 and A1 with the base's. It took
about 190 minutes. Commit e88bce2 is release 1.3.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final, A0
     - Final, A1
   * - Own checks of the routed design (route gate in both modes, clocks, utilization and Vt mix, M7 bands, equivalence, reset X check, scan flush, views read alone; spare checks of A0; held wiring, base layers and the mapping with their bad cases for A1)
     - pass
     - pass
     - pass
   * - DEF comparison with the base (die, 1,201 pins, 40 SRAMs)
     - not applicable
     - pass
     - pass
   * - Sign-off checks passed (release bars), failed
     - 29, none
     - 29, none
     - 30, none
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup WNS at SS, hold WNS at FF (SS)
     - +19.1 ps, +6.2 ps (+21.6 ps)
     - +19.9 ps, +7.7 ps (+23.3 ps)
     - +17.9 ps, +7.7 ps (+23.3 ps)
   * - Static IR drop, power at TT
     - 1.62% (11.3 mV), 239.2 mW
     - 0.96% (6.7 mV), 167.0 mW
     - 0.96% (6.7 mV), 167.0 mW
   * - Port-register skew, sign-off's figure (the largest over modes and corners)
     - 18.4 ps
     - 32.7 ps
     - 32.7 ps
   * - Synthesized cells, routed cells, cell area
     - 100,753; 121,541; 18,558 um2
     - 107,815; 137,536; 20,678 um2
     - 108,964; 137,536; 20,678 um2
   * - Coverage, mutants (all, control)
     - 99.68%, 99.59%; 29 of 30, 20 of 20
     - 99.70%, 99.58%; 29 of 30, 20 of 20
     - 99.71%, 99.58%; 29 of 30, 19 of 20
   * - Frozen check: cells added, removed, resized, moved; nets rerouted
     - not applicable
     - not applicable
     - 12, 9, 0, 0; 100

Slack rests on the SRAMs' typical-only timing, and IR drop and power on
their typical-only power, so those figures are estimates.

The base's and A0's layouts came out as in release 1.2: their DEFs are the
same as that release's (compared byte for byte with the working builds, which are release 1.2's; A1's DEF is also the same as the working build's), and A0's base-layer digest is
``97fa808a...``. A1's metal-only stage checked that digest before it
changed anything, took the same 53 spares and routed the same 100 nets as
the run of record "Layout A1: CTRL.RESTORE_DIS in metal", and its own
checks passed: held wiring and its bad case, base layers and the
moved-spare bad case, the mapping's bad case, and the spare spread check
with its miss listed as ``spare_reach_a1``.

.. code-block:: text

   SIGNOFF PASS gardiner_rsf-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gardiner_rsf-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 433 s
   SIGNOFF PASS gardiner_rsf-final-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   def-compare: PASS outline, pins and SRAM placement identical
   def-compare: PASS outline, pins and SRAM placement identical
   def-compare-bad: moved_pin rejected as it must be
   def-compare-bad: moved_sram rejected as it must be

The bench of the release commit is the one of record "Layout A1:
CTRL.RESTORE_DIS in metal". Commit 12b2628, after the release, adds the
case ``reset_core_axi_window`` to the reset_core run; it passes on all three
builds and in CI, and changes no design file.
