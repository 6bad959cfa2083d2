Release 1.4: the AXI4-Lite port at a core reset
===============================================

Both revisions were laid out once more from their RTL on the frozen outline,
pin placement and SRAM placement, for two RTL changes that touch base layers
in both revisions (the port at a core reset and the egress arbitration), and
because the final now carries ``CTRL.RESTORE_DIS`` in its own RTL instead
of release 1.3's metal-only change. This record gives the faults, the
fixes, the layouts and the sign-off runs of commit 3e0220f (layouts) and the commits after it (documents and pending rows).

The port at a core reset
------------------------

The AXI4-Lite port took transfers while the core logic was in reset. Its
readies and the write commit followed an ``aclk`` register loaded from the
synchronized core reset, so they fell one ``aclk`` edge after the core logic
had entered reset, and the address, data and read address offered there
were taken. A write held in the port was committed after the reset, so
``CTRL`` could read 0x7 at ``CLEAR_DONE`` with ``FILTER_VALID`` set before
the dies had flushed. Gating the readies with the core reset itself is not
possible: the core reset is a ``clk`` register that can change at an edge
between two ``aclk`` edges, and the readies have 900 ps of output delay in
an ``aclk`` period of 1,818 ps, which leaves 9 ps after such an edge.

The core reset is now held two ``clk`` cycles past its two-flop
synchronizer, and an ``aclk`` register loaded from the synchronizer's second
flop closes the port. The port is then closed at every ``aclk`` edge at
which the core logic is in reset, in both phases of ``aclk`` and with a
metastable first flop. A write whose address or data is held when the port
closes is void: it changes no register and gets ``SLVERR`` after the reset.

The testbench case reset_core_axi_port sweeps a ``CTRL`` write and a read
across the fall of ``rst_n``. On the RTL of release 1.3 it fails at 22 of
30 offsets with 144 errors, for example:

.. code-block:: text

   ERROR cycle 8282: reset_core_axi_port: offset 1, readies 100 (ar, aw, w) at rise edge 4 with the core in reset
   ERROR cycle 8282: reset_core_axi_port: offset 1, CTRL reads 00000007 after CLEAR_DONE, expected 6 (held over the reset, void)
   ERROR cycle 8934: reset_core_axi_port: offset 3, AW from edge 5 taken at rise edge 5, expected rise edge 7

With the fix it passes in the base and the final, and the other reset
checks of the bench moved two cycles later with the core reset.

Throughput on random regions
----------------------------

The workload run gave every bank the same workers, so its regions were
spread over the banks by construction. With random regions, half of the
requests direct and completions 6 cycles after a direct request leaves, so
that exactly half leave on ``mc_``, the slice carried 1.975 to 1.982
requests a cycle on seeds 1 to 4 (``mc_`` idle in about 1% of the cycles).
A probe of each idle cycle found the next direct flit still undecided in a
bank (8.0 cycles in 1,000), behind a head for another destination (2.6),
or at a bank input (0.4). The banks holding them were stalled on full output
queues, and the round-robin arbiter served them no sooner than the others.

.. list-table::
   :header-rows: 1

   * - Change, tried on the base in a copy of the RTL
     - Requests a cycle, seeds 1 to 4
     - ``mc_`` busy
   * - None
     - 1.975 to 1.982
     - 98.8 to 99.0%
   * - Bank input queue of 3
     - 1.978 to 1.988
     - 99.1 to 99.5%
   * - Output queue of 5
     - 1.976 to 1.990
     - 98.9 to 99.3%
   * - Output queue of 6
     - 1.982 to 2.000
     - 99.2 to 99.9%
   * - ``mc_`` arbiter serves stalled banks first
     - 1.998 to 2.005
     - 100.0%

The last one costs no flip-flop and was taken, for every destination, with
an aging of 15 cycles that bounds the wait of a bank that is not stalled.
Without the aging a head waited up to 87 cycles behind stalled banks; with
it, the case egress_wait_bound finds 28 cycles at most from the pins to the
``mc_`` pins against the interface's bound of 32.

The workload run now has three parts on random regions. workload_half
(completions after 6 cycles) checks that ``mc_`` carries a flit in every
cycle of the 4,000-cycle window. workload (the specification's 40-cycle
memory model) gives ``requests_per_cycle``, 2.385 on seed 1, where full
trackers send about 18% of the direct requests to home and ``mc_`` takes
41%. workload_two_half sends half direct and half to home and reports its
rate without failing on it. The review of the change (T1, T2 in the review
record) found that with half to each of two destinations ``mc_`` still
idles in 11 to 24 cycles of 4,000 (1.986 to 1.9945), because all eight
heads can be for ``ha_``, and that on 2 of 45 seeds the first part sees one
idle cycle. Both stay listed as a miss with their figures.

Pending rows and their figures
------------------------------

The row ``groute_overflow`` let the route stage and the placement gate pass
any overflow, and ``spare_reach_a1`` turned every failure of the spare check
into a pass. A row now gives a figure for each revision, and the gates pass
a listed miss only within it. ``make overflow`` holds the route stage's
largest global-route total to the row, and fails on a congestion table of
5,222 tracks (``make overflow-bad``). The rebuilt base's trial global route
read 76 tracks against the row's 69 from the first base layout of this
release, and the gate failed until the row was given the rebuilt layout's
figures:

.. code-block:: text

   gate: global route overflow: FAIL (76 tracks)
   gate: FAIL (1)

``spare_reach_a1`` went with layout A1. ``throughput_half`` lists the
throughput miss above.

The layouts
-----------

The first base layout of this release placed its pins afresh from the
changed netlist, because only the final read the frozen pin file, and the
DEF comparison found 1,099 pins away from the final's. The base now reads
``flow/frozen_pins.tcl`` too, and was laid out again; the comparison then
passed (die, 1,201 pins, 40 SRAMs). The whole sign-off run of the base
started on the first layout was stopped.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own, extracted parasitics after the hold ECO)
     - Base
     - Final
   * - Synthesized cells, routed cells
     - 101,856; 128,477
     - 108,712; 136,819
   * - Utilization of the scan-inserted netlist
     - 54.31%
     - 57.99% (58.90% with the spare cells)
   * - Setup WNS at SS, hold WNS at FF
     - +3.6 ps, +8.0 ps
     - +6.4 ps, +5.2 ps
   * - Global-route overflow: trial, route stage
     - 76; 99 and 128
     - 48; 88 and 205
   * - Port-register skew of ``clk`` at SS, own clock report
     - 16.5 ps
     - 20.3 ps
   * - SLVT share
     - 23.7%
     - 19.7%

The worst setup paths of the base are the ingress input paths from the
``reqN_flit`` pins to the region hash, as in earlier releases; the egress
arbiters' new path from a bank's output-queue count through the first class
to another bank's pop had +21 ps at SS in the final's route stage. Every own
check of both routed designs passed (route gate in both modes, overflow,
clocks, utilization, M7 bands, equivalence, reset check, scan flush, spare
spread, each with its bad case), and a clean clone ran the flows of the
final and of the base's first layout to the same figures.

.. image:: images/final-routed-layout.png
   :width: 360
   :alt: Routed final revision of release 1.4 without its wiring

The picture shows the final's routed layout without its wiring (``make
REVISION=final picture``); the base's is ``images/base-routed-layout.png``.

Sign-off
--------

No whole sign-off run finished on the layouts of this record, so neither
revision is signed off in release 1.4.

The base's whole run (``make signoff``) on its first layout of this
release, with the pins placed afresh, passed 17 groups before it was
stopped for the rebuild: lock, size, design, placement, structure, LVS,
RTL, crossings, equivalence, grid, electrical, parasitics, corners, slack,
bench (16 of 16 items), macros and coverage. A bench-only sign-off run of
the same testbench on the base gave the workload run's figures 1.99975 in
its first part, 2.385 in its second and 1.99325 in its third; on the
final the third part gives 1.99150, and base seeds 2 to 4 give 1.99725,
1.99225 and 1.99600. In egress_wait_bound the largest latency from the
``req3_`` pins to the ``mc_`` pins is 28 cycles in both revisions (base
seeds 2 to 9 too), against the bound of 32.
It took 82 minutes to get there beside a clean-clone CI run, and the rest
(mutants, gate-level simulation, power, IR drop, DRC, routing, antennas,
clocks and the constraint checks) had not reported.

The final's whole run (``make signoff-final``) on the layout of this record
passed lock, size, placement, design, structure, grid, crossings and LVS in
its first 70 minutes; its bench, mutant and gate-level builds of the final
were still compiling when it was stopped.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 492 s
   PASS  crossings    3 of 3 items passed, 183 s
   def-compare: die (0, 0, 258336, 309690), 1201 pins, 40 SRAMs compared
   def-compare: PASS outline, pins and SRAM placement identical

The sign-off command's function checks at this RTL (before the last two
bench cases) passed lock, design, bench, coverage and mutants for both
revisions: lines and branches 99.69% and 99.60% (base), 99.71% and 99.60%
(final); mutants 28 of 30 in both, control 19 of 20 (base) and 17 of 20
(final). The survivors that got new cases are the base's eviction count
(dir_pending_read_counts) and the final's two aging mutants
(egress_wait_bound; the case fails with the aging taken out, where a head
waited up to 1,577 cycles, and passes with it at 28 cycles at most). The
survivors without one are listed in the README.

Not run on these layouts: the whole sign-off runs to their end, IR drop,
power and DRC of both, a release run from a clean checkout.
