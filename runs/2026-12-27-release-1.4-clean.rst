Release 1.4 from a clean checkout
=================================

The final's SIGNOFF PASS of release 1.4 came from a working checkout whose
layouts make had found up to date, and only the base had a release run from
a clean clone. The throughput miss with half of the requests to each of two
destinations was listed with the figure of the bench's own mix, which is
above what the slice carries on other traffic of that kind. This record
gives the new traffic and its figures, and the release run of both
revisions from a clean checkout that followed.

Throughput with half to each of two destinations
------------------------------------------------

The workload run's part workload_two_half sent the mix of direct, forwarded
and home requests with ``FORWARD_EN`` clear, each channel kept eight deep.
It now numbers its requests over the four channels together, visits the
channels in order in every cycle, and gives each one with fewer than two
requests waiting the next request. Even requests go to home with an opcode
outside the table (0x9 to 0xE), and odd ones are write-backs of line 0 of a
fresh region, which no die holds, so they go direct. The memory controller
completes each direct request 6 cycles after it leaves, every partner has 15
places and returns each credit at once, and the rate is counted at the three
output ports over 4,000 cycles after 500 cycles of warm-up. A new part,
workload_half_turns, first makes 900 regions a channel that one die holds
alone, then takes its requests in the turns write-back, forwarded read of
such a region by another die, write-back, opcode outside the table, so that
half go to ``mc_`` and a quarter each to ``ofw_`` and ``ha_``. With
``+workload_part=turns`` the workload run runs only these two parts, straight
after the bring-up.

Both revisions were simulated on seeds 1 to 128 of the whole workload run
and of the two parts run alone, with the sign-off command's bench flags:

.. list-table::
   :header-rows: 1

   * - Traffic, completions after 6 cycles
     - Seed 1
     - Seeds 1 to 128: lowest, mean
   * - Half direct, half to home: the mix with ``FORWARD_EN`` clear (before)
     - 1.99325 base, 1.99150 final
     - not run
   * - Half direct, half to home, in turns (workload_two_half, whole run)
     - 1.98000 both
     - 1.97000 base (seed 90), 1.97050 final (seed 116); 1.9806
   * - The same, part run alone after the bring-up
     - 1.96975 both
     - 1.96875 both (seed 126); 1.9799
   * - Half on ``mc_``, the mix (workload_half): ``mc_`` idle cycles
     - 0
     - up to 6 (seed 84); 15 of 128 seeds idle at least once
   * - Half on ``mc_``, in turns (workload_half_turns): ``mc_`` idle cycles
     - 0 (whole run), 2 (alone)
     - up to 9 (seed 7 of the whole run), up to 4 alone; 32 and 31 of 128
       seeds idle at least once

The part run alone gives the same figures in both revisions, because the
victim buffer only acts on evictions, which this traffic does not start. In
the whole run the earlier parts leave other regions tracked in the two
revisions, and some seeds differ.

To find the cause, a copy of the testbench printed each bank's output-queue
count and head destination in every cycle of the part run alone on seed 1.
``mc_`` idled in 61 of the 4,000 cycles and ``ha_`` in 60. Each idle cycle
of ``mc_`` came exactly two cycles after one in which no bank's head was for
``mc_``, and every such cycle was followed by an idle one. In 37 of the 61,
all eight heads were for ``ha_``, and in the other 24 some banks had no
decided flit while the rest were for ``ha_``. On average 3.3 banks were
stalled on a full queue whose head was for ``ha_``. This is the cause that
the specification gives: every bank's output queue is one FIFO in decision
order, so a bank whose head is for one destination holds its flits for the
other. A queue for each destination in every bank would mend it, and the
final's budget on the frozen outline has no room for its multiplexers, so
the miss stays listed.

``throughput_half`` in ``signoff/pending`` now lists 1.96875 for both
revisions and the idle cycles of ``mc_`` with half on ``mc_`` alone. The
workload run fails below that rate in workload_two_half and above 9 idle
cycles in workload_half_turns, where it only reported the rate before.
With the first floor of 1.97000, taken from the whole run's seeds alone,
the traced copy of the part run alone failed on seed 1:

.. code-block:: text

   ERROR cycle 4882: workload_two_half: 1.96975 requests a cycle, below the 1.97000 listed as throughput_half

The workload run also gives the activity for power, so the change moves the
power figures. The sign-off command's lock, design, bench, mutants, coverage
and power checks ran with ``--record`` on the routed layouts of commit
3e0220f (commit 629ed9c, 7 jobs each, the two revisions side by side in
separate clones), and all passed. The figures that moved:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base, before and after
     - Final, before and after
   * - ``requests_per_cycle_two_half``
     - 1.99325, 1.98
     - 1.9915, 1.98
   * - Power, TT, workload
     - 245.9 mW, 246.5 mW
     - 165.4 mW, 168.0 mW
   * - Restores in the victim buffer traffic
     - none
     - 176, 150

Mutants gave the survivors that the README lists: base 28 of 30 and 20 of
20, final 28 of 30 and 19 of 20, where the steering arbiter's priority
after an idle cycle survives. ``runs/signoff.csv`` took the renewed rows,
and layout A1's rows were dropped, since A1 is no longer built.

The release run
---------------

``make signoff RELEASE=1 SIGNOFF_JOBS=12`` ran once in a clean clone of
commit ca300cc with an empty build folder, alone on the machine apart from
edits of documents. It rebuilt each revision from synthesis to the GDS and
the hand-off views, ran the own checks of the routed design (overflow,
route gate in both modes, clocks, utilization and threshold mix, M7 bands,
equivalence of the routed netlist, reset check and scan flush, and the
final's spare spread and own mutants of ``CTRL.RESTORE_DIS``), then the
sign-off command's whole run with its release bars, one revision after the
other, and last the DEF comparison.

The base's flow gave the figures of the working build of commit 3e0220f
(setup WNS +3.6 ps at SS and hold WNS +8.0 ps at FF on extracted
parasitics, 128 tracks of global-route overflow in the route stage, SLVT
23.7%, 54.31%), and its routed DEF is byte-identical to that build's.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 317 s
   PASS  mutants      2 of 2 items passed, 2311 s
   PASS  sdc          21 of 21 items passed, 5479 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gardiner_rsf-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final's flow also gave the working build's figures (+6.4 ps and +5.2
ps, 205 tracks in the route stage, SLVT 19.7%, 57.99%, spares within 11.7
um outside the SRAM channels and 53.5 um inside), with the same base-layer
digest (``1e6f7e3a...``) and a byte-identical routed DEF. Its whole run and
the DEF comparison:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2538 s
   PASS  sdc          21 of 21 items passed, 6040 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS gardiner_rsf-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   def-compare: die (0, 0, 258336, 309690), 1201 pins, 40 SRAMs compared
   def-compare: PASS outline, pins and SRAM placement identical
   def-compare-bad: moved_pin rejected as it must be
   def-compare-bad: moved_sram rejected as it must be

The whole make took 225 minutes; the constraint audit on one thread was the
last part of each revision's run (91 and 101 minutes into them). Every figure
that the record check compared with ``runs/signoff.csv`` was equal to the
recorded one, so that file holds this run's figures.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, release run)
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
     - 0.97% VSS (6.8 mV)
   * - Power, TT, workload
     - 246.5 mW (212.0 in the SRAMs)
     - 168.0 mW (136.9 in the SRAMs)
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.69%, 99.60%
     - 99.71%, 99.60%
   * - Bench, gate-level simulation
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - DRC, routing, LVS
     - 0 judged violations, 0 opens or shorts, pass
     - 0 judged violations, 0 opens or shorts, pass

.. code-block:: text

   slack | setup/func/SS | 0.017397 ns (at least 0), u_regs.write_toggle$_DFFE_PP_/QN to u_core_regs.inject_target[2]$_SDFFE_PP0P_/D
   slack | hold/func/FF | 0.003435 ns (at least 0), axi_bready to u_regs.axi_bvalid$_DFFE_PP_/D
   ir | drop/VSS | 0.97186 % (at most 3), 6.8 mV at _122981_ (194.643, 132.3)
   record | power_mw | 167.99, recorded as 167.99 (within 3.36)

The pictures of the routed layouts are unchanged, because both DEFs are
byte-identical to those of the working build of commit 3e0220f
(``images/base-routed-layout.png`` and ``images/final-routed-layout.png``).
After the run, ``.ci/run`` in a clean clone of commit f707030 with an empty
home folder passed in 38 minutes.
