Release 1.4: the AXI4-Lite port at a core reset
===============================================

Both revisions were laid out once more from their RTL on the frozen outline,
pin placement and SRAM placement, for two RTL changes that touch base layers
in both revisions (the port at a core reset and the egress arbitration), and
because the final now carries ``CTRL.RESTORE_DIS`` in its own RTL instead
of release 1.3's metal-only change. This record gives the faults, the
fixes, the layouts of commit 3e0220f and the sign-off runs of the commits
after it (documents, pending rows and the testbench), which gave SIGNOFF
PASS for both revisions at commit 906df23.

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

``make signoff`` ran once in a checkout of commit e4a86c9 with an empty
build folder and 12 sign-off jobs. Its flows rebuilt both layouts to the
figures of the table above, which are those of the working builds of commit
3e0220f, and every own check of both routed designs passed again. The
final's base-layer digest is ``1e6f7e3a...``.

The base's whole run passed 23 groups and was then ended by the kernel's
out-of-memory killer, 109 minutes in, while its constraint audit of both
modes at SS had been running for over an hour. A rehearsal of CI in a clean
clone was compiling mutant testbenches beside it at the time, about 17 GB
of the machine's 47 GB. The base is therefore not signed off in release 1.4.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3385 s
   PASS  gatesim      24 of 24 items passed, 5211 s
   PASS  drc          3 of 3 items passed, 5663 s
   PASS  mutants      2 of 2 items passed, 5934 s
   PASS  ir           2 of 2 items passed, 6546 s
   make[1]: *** [Makefile:419: signoff-revision] Killed
   Out of memory: Killed process 12352 (python3) total-vm:14470728kB, anon-rss:9512080kB

The groups that passed are lock, size, design, structure, placement, grid,
crossings, LVS, equivalence, bench (16 of 16 items), macros, coverage,
electrical, parasitics, slack (36 of 36), corners, RTL, gate-level
simulation (24 of 24), routing, DRC, mutants, power and IR drop. The
constraint audit and the groups after it did not report, and the run wrote
no figures to ``runs/signoff.csv``. Its reports give a static IR drop of
1.64% on VDD (11.5 mV) and 1.62% on VSS, and the workload run's figures
2.385 requests a cycle, 1.99975 with half on ``mc_`` (``mc_`` busy in every
window cycle) and 1.99325 with half on each of ``mc_`` and ``ha_``, with a
direct latency of 7 cycles. Mutants: 28 of 30 caught, and 19 of 20 in the
control draw. The survivors are the two listed in the README and, in the
control draw, ``pending_count + 1'b1`` of bank 2's eviction engine with its
constant bit inverted, so that a read of the pending allocation does not
count its line. The case dir_pending_read_counts, written for that
mutant's kind, exercises bank 5 only.

The rehearsal of CI also found that the own mutants of ``CTRL.RESTORE_DIS``
no longer linked. Their script moved the root module's file to the
unoptimized list by name, but the bench's long initial process now lies in
the testbench module's own file, and the root file was already part of a
grouped file, so it was linked twice. The script now moves the largest
generated file, and fails a variant where that file is not a class file of
its own. Run on its own, ``make REVISION=final mutants-restore-dis`` then
killed all six mutants with the unmutated copy passing, and the bad case
reported its survivor.

The final's whole run passed lock, size, placement, design, structure,
grid, crossings, equivalence and LVS in its first 10 minutes. Its three
builds of the testbench (bench, coverage and mutants) were still compiling
after more than two and a half hours, and the run was then stopped, so the
final is not signed off in release 1.4 either. The cause lies in the
testbench: all its runs are called from one initial process, and the
simulator inlines every task into it, which gives one C++ coroutine of
244,000 lines (18.1 MB in one file) that the compiler takes hours over at
-O1. The base's bench group, builds included, passed 49 minutes into its
run.

The testbench now starts each run from an initial process of its own, and
the cases run from three processes that follow one another (commit 2f68a7c).
The largest coroutine is then 66,000 lines in the final and 36,000 in the
base, the simulator converts the final in 14 s instead of 210 s, and with
the sign-off command's flags the C++ compiles in 290 s (final) and 139 s
(base) at six jobs. All 12 runs pass on both revisions with the workload
figures unchanged. Each run starts one ``clk`` cycle later after the
bring-up, so the runs whose traffic draws depend on the cycle (credits,
enables, random and the reset runs) send other requests than before.
The sign-off command's function checks (lock, design, bench, coverage and
mutants) pass on both revisions at that commit. The bench group took 462 s
(base) and 797 s (final), builds included. Mutants: base 28 of 30 and 20
of 20 in the control draw, where the random run now catches the eviction
engine's count mutant; final 28 of 30 and 18 of 20, with the steering
arbiter's priority after an idle cycle and the aging counter of one bank's
egress head (bit 0 stuck at 0) surviving. ``make REVISION=final
mutants-restore-dis`` kills all six of its mutants on this testbench too.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 797 s
   PASS  coverage     3 of 3 items passed, 805 s
   PASS  mutants      2 of 2 items passed, 1888 s
   note: survivor 102 (control): rtl/rsf_egress.sv:56: bit 0 of the value after 'head_wait[b] <= head_wait[b] + 4'd1;' stuck at 0

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 297 s
   PASS  lvs          7 of 7 items passed, 570 s

Neither whole run of commit e4a86c9 reached its end, and the final's IR
drop, power and DRC were not run on these layouts then.

Whole runs of commit 906df23
----------------------------

``make signoff`` ran again in the working checkout of commit 906df23,
whose flow inputs are those of commit e4a86c9, with 12 sign-off jobs. Make
found the layouts that the run of commit e4a86c9 had built up to date, ran
the own checks of both routed designs, which passed, then each revision's
whole run and the DEF comparison. Beside
the runs, nothing larger than four cores ran (testbench builds and the
function checks of the next section). Both revisions gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS gardiner_rsf-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gardiner_rsf-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   def-compare: PASS outline, pins and SRAM placement identical

The base's run took 4,728 s and the final's 5,871 s, of which the
constraint audit (the sdc, exceptions, clocks and constrained groups) took
the last 47 and 51 minutes on one thread. The run wrote its figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base
     - Final
   * - Setup slack, func, SS
     - +13.2 ps (bank 3 decision region to decision entry)
     - +17.4 ps (``write_toggle`` to ``inject_target``)
   * - Hold slack, FF (SS)
     - +7.6 ps (+22.2 ps), ``axi_araddr[10]`` to ``read_address``
     - +3.4 ps (+17.9 ps), ``axi_bready`` to ``axi_bvalid``
   * - Port-register skew of ``clk``, SS
     - 16.5 ps of 45.5
     - 20.3 ps of 45.5 (goal 25)
   * - Static IR drop, worse rail
     - 1.64% VDD (11.5 mV)
     - 0.96% VSS (6.7 mV)
   * - Power, TT, workload
     - 245.9 mW (212.0 in the SRAMs)
     - 165.4 mW (134.9 in the SRAMs)
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.69%, 99.60%
     - 99.71%, 99.60%
   * - DRC, routing, LVS
     - 0 judged violations, 0 opens or shorts, pass
     - 0 judged violations, 0 opens or shorts, pass

.. code-block:: text

   slack | setup/func/SS | 0.013182 ns (at least 0), gen_bank[3].u_bank.decision_region[36]$_DFF_P_/QN to gen_bank[3].u_bank.decision_entry[5]$_DFF_P_/D
   slack | hold/func/FF | 0.003435 ns (at least 0), axi_bready to u_regs.axi_bvalid$_DFFE_PP_/D
   ir | drop/VDD | 1.6406 % (at most 3), 11.5 mV at gen_bank[7].u_bank.u_repl_sram.u_macro (152.516, 176.592)
   mutants | control | 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)

The flow's own timing reports (+3.6 ps base and +6.4 ps final at SS) stay
below sign-off's, as in earlier releases. The final's two control-draw
survivors are the steering arbiter's priority after an idle cycle, which the
interface leaves free, and the egress aging counter of one bank's head,
for which the next section gives the better test.

A release run of the base alone, ``make signoff-base RELEASE=1`` in a clean
clone of commit ccc0a41 with an empty build folder, rebuilt the base's
layout to a routed DEF byte-identical to the working build's and gave
SIGNOFF PASS with the release bars, the record check against
``runs/signoff.csv`` included (21 of 21 figures). Not run: the final's
release run.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gardiner_rsf-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Tests for two control-draw survivors
------------------------------------

Two control-draw mutants survived because their cases held back one bank
only: the eviction engine's ``pending_count + 1'b1`` with its constant bit
inverted (a read of the pending allocation counts no line), drawn in bank
2 of the base, and the egress aging counter with bit 0 stuck at 0 (the head
never ages), drawn in one bank of the final. dir_pending_read_counts now
runs in every bank of the base, and egress_wait_bound holds back each bank
in turn for 700 cycles after 300 cycles of settling, while the other three
channels keep ``mc_`` busy with direct requests to the other banks.

Both mutants were copied by hand into the RTL, selected for one bank by a
simulation argument, and the cases run was simulated with the sign-off
command's bench flags for each bank:

.. list-table::
   :header-rows: 1

   * - Mutant, bank 0 to 7
     - Cases run before (commit 906df23)
     - Cases run after
   * - ``pending_count + 1'b0`` (base)
     - survives in banks 0 and 2, caught in bank 5 (of 0, 2 and 5 run)
     - caught in all 8 by dir_pending_read_counts
   * - aging counter bit 0 stuck at 0 (base)
     - survives in banks 0, 2 and 5 (of those run)
     - caught in all 8 by egress_wait_bound
   * - aging counter bit 0 stuck at 0 (final)
     - not run
     - caught in all 8 by egress_wait_bound (a probe waits 699 to 1,919 cycles, or
       not within the 2,000 cycles that the case allows)

Unmutated, the cases run passes in both revisions, and each bank's probes
reach the ``mc_`` pins at most 28 cycles after their request pins (23 to 26
probes a bank), against the bound of 32. The hand-made copies are not part
of the repository.

The sign-off command's function checks (lock, design, bench, coverage and
mutants, four jobs) pass on both revisions with the testbench of commit
3ea4cf7, run in a checkout of its own beside the whole runs above. The bench group
took 328 s (base) and 873 s (final). Mutants: base 28 of 30 and 20 of 20;
final 28 of 30 and 19 of 20, where the aging counter's mutant (number 102)
is now caught and the steering arbiter's (number 109) is the only control
survivor. Coverage and the workload figures are unchanged.

The throughput listing and the release run of both revisions from a clean
checkout that followed are in run record "Release 1.4 from a clean
checkout".
