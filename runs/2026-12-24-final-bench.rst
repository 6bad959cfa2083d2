Final revision's function checks
================================

The final's whole runs failed bench, coverage, mutants and gatesim, all in
the testbench. This record covers that class, from the first build's run
(commit 5f3a31b) to the bench of commit 79663a2.

Base-only expectations
----------------------

In the first run four of the twelve bench runs failed. The directed,
eviction and cases runs still expected the base's outcomes where the
final's decision table differs: a second miss to a full set took the next
slot and went direct instead of home, a re-read of the victim restored it,
and the victim left its way at once. The tests now branch on the revision,
and the cases run gained the final's review tests and the ten counterexamples
of its protocol models (commit 14f3850). Eleven of twelve runs then passed.

Random run
----------

The random run then stopped with::

   ERROR model: bank 0: 128 states fit the pins after #530 ch0 die4 op4 region 8dd9b3a780 set 128 bank 0 in 648 out 725 ha route 00; the bench keeps 64

In a congested bank every request reaches the pins before the
acknowledgements, so each collected slot's free operation may fall on
either side of every queued request, and the reference model kept a state
for each order. A free operation changes only the slots that it frees, so
it matters to a request only through the buffer compare of the request's
region or through the lowest free slot that a read to a full set takes. The
model now branches only there and lets the free operation commute with
every other request. It also keeps states that differ in one entry's
values as one state, and lets states share their sets, which took the run
from about 30 s to about 3 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release run, 2385d5b)
     - After (79663a2, checks run alone)
   * - Bench runs passing, final
     - 11 of 12
     - 12 of 12
   * - Most bank states at once, random run
     - over 64 (stopped)
     - 37 of 64
   * - Acknowledgement-window hits, random run
     - 178 before it stopped
     - 552
   * - Coverage, lines and branches
     - not measured
     - 99.70%, 99.58%
   * - Mutants, all and control
     - not measured
     - 29 of 30, 20 of 20
   * - Restores in the workload run
     - 147
     - 143

The one surviving mutant is the base's: a constant of the replacement-word
decoder's table of unused syndromes, which needs three flipped bits that no
write through the ports or ``ECC_INJECT`` can store. The workload's restore
count changed because the model now credits a different outcome that fits
the pins first; the stimulus is the same. Each collected slot still gets a
free operation of its own in the model, where the specification frees every
slot collected when the operation was armed, so the model accepts a little
more than the specification.

A fault that the random run shows
---------------------------------

With the random run's seed changed from 5, the final fails in 6 of 10 seeds
and the base in none. On seed 6, bank 1, set 133, the RTL evicted way 2
(region 10e25bed85) into slot 0 and sent its back-invalidate at cycle 474,
where the specification's pseudo-LRU rule, after three later hits to the
set, gives way 6. Way 2 is the victim of the replacement word that the set
held before those hits, just after another region had entered slot 1. This
pointed to the final's RTL keeping or writing back a stale replacement word
around a free operation or a victim's entry. It was judged from the pins
only. (Traced in the RTL later, it is a fault of the reference model, not
of the RTL: see "Final random run with other seeds: a reference-model
fault".) It is reproduced by::

   +test=random +seed=6 +verilator+seed+6 +verilator+rand+reset+2 +verbose=3

The bench's twelve runs keep seed 5, which passes, so the sign-off bench
check does not show this fault; the README lists it as open, and the final
is not signed off. With the new bench the gate-level check alone passes 24
of 24 runs on the release run's synthesized and final netlists; no whole
sign-off run of the final has used the new bench yet.
