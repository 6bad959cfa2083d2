Final random run with other seeds: a reference-model fault
=========================================================

The final's random run failed with six of the seeds 1 to 10 (the bench
keeps seed 5, which passed), and the earlier record of the final's function
checks took the first failure, on seed 6, for a stale pseudo-LRU word in the
final's RTL. Traced in the RTL, it is a fault of the reference model. The
RTL is unchanged.

Trace
-----

A debug build of the final bench at commit 058b068 with a monitor of bank
1's decisions and writes (not committed; it prints the decision, the
replacement word read and written, the buffer hit, the restore and the
victim) ran ``+test=random +seed=6 +verilator+seed+6
+verilator+rand+reset+2 +verbose=3``. Its cycle numbers count from the
first clock edge. Every victim that the RTL chose in set 133 is the one
that the model chose: the pseudo-LRU words agree decision by decision. The
two differ on a slot:

* Monitor cycle 451: request #214 (region 045cd1dd85, a miss in the full
  set) evicts region 7352b3ae85 into slot 0.
* Cycle 453: request #223 (channel 1, a read of 7352b3ae85, at the pins in
  cycle 442) hits slot 0 and restores it. This is the cycle in which slot 0
  would launch. The specification's rule, that the cancel wins over a
  launch in the same cycle, holds in the RTL: slot 0 is cancelled, sends
  nothing and is free after the decision. The restore's own victim,
  b97a5dfa85, enters slot 1.
* Cycle 457: request #222 (channel 0, set 0, at the pins in cycle 437) is
  decided, after #223, since the two channels' requests reach the bank in
  either order.
* Cycle 466: region 10e25bed85 is evicted into slot 0, the lowest free
  slot, and its back-invalidate leaves at cycle 474 of the pins.

The model takes a bank's requests in the order in which they reached the
pins and marked a slot as surely launched once any request had been taken
after the entry's request. It took #222 before #223, so for #223 it kept
only the outcome in which slot 0 had launched and stayed busy, and then
found 10e25bed85's back-invalidate from slot 0 wrong. The later errors of
that run follow from this one.

Fix
---

Commit 540df2d: a slot counts as surely launched at a restore only if the
pins show a request decided between the entry and the restore, that is, a
request after the entry in the entry's channel, or one that arrived after
the entry's request had left the slice, and before the restore in the
restore's channel, or one that left before the restore arrived. Otherwise
both outcomes, cancel and launch, are kept. With the outcomes that are no
longer dropped, seven of the ten seeds then needed more than the 64 bank
states that the model kept (70 to 170), so it now keeps 256.

Runs
----

Debug build of the final bench at 540df2d (simulator at -O0, so the times
are about twenty times those of the sign-off build), random run with
``+seed=N +verilator+seed+N +verilator+rand+reset+2``:

.. list-table::
   :header-rows: 1

   * - Seed
     - Before (058b068)
     - After (540df2d)
     - Most bank states
   * - 1
     - fail (no decision explains a back-invalidate)
     - pass
     - 116
   * - 2
     - fail (no decision explains a back-invalidate)
     - pass
     - 64
   * - 3
     - fail (slot)
     - pass
     - 102
   * - 4
     - fail (70 states)
     - pass
     - 70
   * - 5 (the bench's)
     - pass
     - pass
     - 37
   * - 6
     - fail (slot 0)
     - pass
     - 57
   * - 7
     - fail (77 states)
     - pass
     - 170
   * - 8
     - fail (slot)
     - pass
     - 74
   * - 9
     - fail (141 states)
     - pass
     - 169
   * - 10
     - fail (134 states)
     - pass
     - 134

"Before" is the same debug build with the model of 058b068 (64 states):
nine of ten seeds failed: three on a slot (seed 6 among them), two on a
back-invalidate that no kept outcome explained, and four on the state
limit. (The earlier record counted six of ten with another build; those
runs were not kept.) After the fix with 64 states, seeds 2, 5 and 6 passed
and the other seven stopped on the limit alone, at 70 to 170 states.
The bench's own run, seed 5 with
``+verilator+seed+11``, is unchanged: 37 states, 552 acknowledgement-window
hits. The bench still runs that one seed; seeds 1 to 10 were run by hand
only for this record.
