Release run of both revisions
=============================

``make signoff RELEASE=1`` was run once in a clean clone of commit 2385d5b,
with an empty build folder and 12 sign-off jobs. It built the base and then
the final from synthesis to the GDS and the hand-off views, ran the own
checks of each routed design and each revision's whole sign-off run with the
release bars (``signoff run ... --release``), and compared the two DEFs. It
took 145 minutes. Both layouts came out identical to the earlier builds: the
same cell counts, areas, wire lengths and slacks as the signed-off base
(flow of commit 68978e6) and the final's first build (commit 5f3a31b), so
the pictures of those records stand for these databases.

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
   * - Sign-off checks passed
     - 28
     - 24
   * - Sign-off checks failed
     - record
     - bench, coverage, mutants, gatesim, record
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL
   * - Setup WNS at SS, hold WNS at FF
     - +19.1 ps, +6.2 ps
     - +10.4 ps, +2.7 ps
   * - Static IR drop, power at TT
     - 1.62%, 239.2 mW
     - 1.61%, 242.0 mW
   * - Port-register skew (SS, FF)
     - +8.3 ps, -10.6 ps
     - +13.0 ps, -14.1 ps

The base's only miss was the record check::

   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_ack_window_hits
   SIGNOFF FAIL gardiner_rsf-base (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The bench now prints the number of acknowledgements that reached the window
in which the interface leaves the order free (300 on the base), and the
final's workload the number of restores (147). Neither figure had been
recorded. A release run only compares the figures with ``runs/signoff.csv``
and refuses to write them, so they were written by a bench-only run with
``--record`` for each revision and committed (commit ca0b182).

The final's misses are the testbench's random run and the figure above::

   FAIL  bench        15 of 16 items passed, 880 s
           fail run/test=random,...: BENCH FAIL, after: ERROR model: bank 0: 128 states fit the pins after #530 ...; the bench keeps 64
   ERROR coverage     1 of 2 items passed, 544 s
   ERROR mutants      0 of 1 items passed, 1019 s
   FAIL  gatesim      22 of 24 items passed, 1631 s
   SIGNOFF FAIL gardiner_rsf-final (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage, mutants and gatesim fail only because they need the random run to
pass on the RTL and on both netlists. Every layout, timing, power, IR, DRC,
LVS and equivalence check of the final passed. A release run counts a
pending row as a failure, so these rows show as FAIL here and as OPEN in an
ordinary run.

The first attempt of this run (commit fe4af6e) stopped at once, because the
make target asked sign-off to record figures in a release run, which it
refuses; the target now records only without ``RELEASE=1``.
