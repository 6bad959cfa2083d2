Release 1.0: release run of both revisions
==========================================

``make signoff RELEASE=1`` was run once in a clean clone of commit 540df2d
(the reference model's fix, record "Final random run with other seeds: a
reference-model fault"), with an empty build folder and 12 sign-off jobs.
It built the base and then the final from synthesis to the GDS and the
hand-off views, ran the own checks of each routed design and each
revision's whole sign-off run with the release bars (``signoff run ...
--release``), and compared the two DEFs. It took 150 minutes. Both layouts
came out with the same cell counts, areas, wire lengths and slacks as the
previous release run (commit 2385d5b) and the earlier builds, so the
pictures of those records stand for these databases. Commit 540df2d is
release 1.0.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - Own checks: routed gate in both modes, clocks and port skew,
       utilization and Vt mix, M7 bands, equivalence, reset X-check, scan
       flush, hand-off views read alone
     - pass
     - pass
   * - DEF comparison (die, 1,201 pins, 40 SRAMs) and its two bad cases
     - pass
     - pass
   * - Sign-off checks passed (release bars)
     - 29
     - 29
   * - Sign-off checks failed
     - none
     - none
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup WNS at SS, hold WNS at FF (SS)
     - +19.1 ps, +6.2 ps (+21.6 ps)
     - +10.4 ps, +2.7 ps (+5.3 ps)
   * - Static IR drop, power at TT
     - 1.62% (11.3 mV), 239.2 mW
     - 1.61% (11.3 mV), 242.0 mW
   * - Port-register skew (SS, FF)
     - +8.3 ps, -10.6 ps
     - +13.0 ps, -14.1 ps
   * - Bench, mutants (all, control), coverage (lines, branches)
     - 12 of 12; 29 of 30, 20 of 20; 99.68%, 99.59%
     - 12 of 12; 29 of 30, 20 of 20; 99.70%, 99.58%
   * - Synthesized cells, routed cells, cell area
     - 100,753; 121,541; 18,558 um2
     - 107,750; 131,744; 20,134 um2

Slack rests on the SRAMs' typical-only timing, and IR drop and power on
their typical-only power, so those figures are estimates.

Excerpts of the log::

   SIGNOFF PASS gardiner_rsf-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  bench        16 of 16 items passed, 998 s
   PASS  slack        36 of 36 items passed, 1334 s
   PASS  gatesim      24 of 24 items passed, 1923 s
   PASS  mutants      2 of 2 items passed, 2218 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_requests_per_cycle=2 bench_restores=143 bench_direct_latency_cycles=7 bench_ack_window_hits=552 synth_cells=1.0775e+05 die_area_um2=80004 core_area_um2=78782 cell_area_um2=20134 wire_length_um=1.8926e+06 power_mw=242.01 period_ns=0.909 setup_slack_ns=0.010362 hold_slack_ns=0.002735 timed_endpoints=1.0342e+05 exceptions=6 excepted_endpoints=8 max_delays_ns=0.909
   SIGNOFF PASS gardiner_rsf-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   def-compare: die (0, 0, 258336, 309690), 1201 pins, 40 SRAMs compared
   def-compare: PASS outline, pins and SRAM placement identical

The final's own routed gate (functional mode) before the sign-off run::

   route-gate: func setup at slow: pass (WNS 5.7 ps, TNS 0.0 ps)
   route-gate: func hold at slow: pass (WNS 7.0 ps, TNS 0.0 ps)
   route-gate: func setup at fast: pass (WNS 187.7 ps, TNS 0.0 ps)
   route-gate: func hold at fast: pass (WNS 4.0 ps, TNS 0.0 ps)
   clocks: slow clk 1084 port registers, farthest +13.0 ps from the mean, limit 30 ps
   clocks: fast clk 1084 port registers, farthest -14.1 ps from the mean, limit 30 ps

The route gate's figures come from the flow's own parasitics, the sign-off
run's (+10.4 ps setup) from its extraction. The record check compared every
figure with ``runs/signoff.csv`` and passed, so that file is unchanged.

The one listed miss, the global-route overflow against the adjusted
capacity (60 and 23 tracks in the route stage, ``signoff/pending``), is not
a sign-off check; the detailed router closed both revisions with 0
violations.
