Release 1.1: release run with the final's SRAM clock gates
=========================================================

``make signoff RELEASE=1`` was run once in a clean clone of commit f9e659b,
with an empty build folder and 12 sign-off jobs. It built the base and then
the final from synthesis to the GDS and the hand-off views, ran the own
checks of each routed design and each revision's whole sign-off run with
the release bars, and compared the two DEFs. It took 128 minutes. The
base's flow commands did not change for the base (its SRAMs have no gates
of their own, its routed design meets setup, slew and the hold margin but
for the one end that its hold ECO has always repaired), and its layout came
out as in release 1.0: 121,541 cells, the same wire length and slacks.
Commit f9e659b is release 1.1.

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
   * - Sign-off checks passed (release bars), failed
     - 29, none
     - 29, none
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup WNS at SS, hold WNS at FF (SS)
     - +19.1 ps, +6.2 ps (+21.6 ps)
     - +20.5 ps, +4.5 ps (+20.4 ps)
   * - Static IR drop, power at TT
     - 1.62% (11.3 mV), 239.2 mW
     - 0.95% (6.7 mV), 166.6 mW
   * - Port-register skew at SS, sign-off's check (limit 45.5 ps)
     - 17.1 ps
     - 41.4 ps
   * - Bench, mutants (all, control), coverage (lines, branches)
     - 12 of 12; 29 of 30, 20 of 20; 99.68%, 99.59%
     - 12 of 12; 29 of 30, 20 of 20; 99.70%, 99.58%
   * - Synthesized cells, routed cells, cell area, SLVT share
     - 100,753; 121,541; 18,558 um2; 22.4%
     - 107,815; 134,791; 20,381 um2; 18.3%
   * - SRAMs clocked early at SS and FF (own clock report)
     - 60.8 to 90.8 ps, 35.0 to 61.6 ps
     - 50.1 to 94.9 ps, 27.1 to 64.9 ps
   * - Route stage global-route overflow (after hold repair)
     - 60 (pending)
     - 44 (78), pending

Slack rests on the SRAMs' typical-only timing, and IR drop and power on
their typical-only power, so those figures are estimates.

Power of the final
------------------

The power check's per-instance table, grouped by ``scripts/power_groups.py``
(standard-cell leakage is also counted within the groups above it):

.. list-table::
   :header-rows: 1

   * - Group
     - Final, release 1.0 (540df2d)
     - Final, release 1.1 (f9e659b)
     - Base, release 1.1
   * - 40 SRAMs, Liberty
     - 124.9 mW
     - 52.5 mW
     - 125.0 mW
   * - of which internal energy on the clock pin
     - 118.6 mW
     - 47.2 mW
     - 118.6 mW
   * - 40 SRAMs, the specification's figure that sign-off adds
     - 86.4 mW
     - 86.4 mW
     - 86.4 mW
   * - Clock tree buffers (with the base's SRAM clock buffers)
     - 8.4 mW
     - 8.7 mW
     - 7.3 mW
   * - Other buffers and inverters
     - 5.6 mW
     - 6.0 mW
     - 5.3 mW
   * - Clock gates (40 of them the SRAM gates in the final)
     - 0.2 mW
     - 0.5 mW
     - 0.2 mW
   * - Registers
     - 9.0 mW
     - 8.8 mW
     - 8.4 mW
   * - Other logic
     - 7.6 mW
     - 3.7 mW
     - 6.7 mW
   * - Standard-cell leakage
     - 0.56 mW
     - 0.56 mW
     - 0.54 mW
   * - Total (``power_mw``)
     - 242.0 mW
     - 166.6 mW
     - 239.2 mW

The final's power at TT on the unchanged workload is 166.6 mW against the
goal of at most 200 mW. Each SRAM clock now runs in the cycles in which its
bank works: the chip-enable duty of the workload run is 0.32 to 0.48, and
the SRAMs' clock-pin energy fell by the same share. The ``fakeram`` Liberty
puts all of an SRAM's energy on its clock pin with no chip-enable
condition, so the 72.4 mW that sign-off saves in the SRAMs is an upper
bound for a real macro, whose idle-cycle energy is lower but not zero. The
3.9 mW drop of the other logic rests on the SRAM model as well. The model
drives the read output unknown on an edge with the chip enable clear, which
the two-state workload run turned into changing values that ran through the
SEC-DED decoders in every idle cycle. With the clock stopped the output
holds (the toggle rate of one read bit fell from 2.1e8 to 1.1e8 a second).
The parts that do not rest on the model are the gates' own power and the
changes of the clock tree, the other buffers and the registers, which add
up to a rise of about 0.9 mW.

Levers left
-----------

- Clock tree, 8.7 mW. Most of it is in the leaf buffers below the register
  gates, which toggle only when their gate is open. A gate higher in the
  tree, for a whole bank, would be open whenever the bank works, which the
  workload makes 32% to 48% of the cycles, and the SLVT tree buffers were
  chosen for the insertion delay that the crossings and hold need.
- Registers, 8.8 mW. The 1,883 registers that take more than 1.2 uW each
  take 3.0 mW, against about 0.3 uW for a register behind a gate, and the
  other 21,499 take 5.8 mW. The largest groups of the first kind are 108
  registers in each bank's victim buffer (1.2 mW in all) and 380 in the
  egress (0.8 mW).
  The trackers, which the workload leaves mostly idle, are gated already
  (2,624 registers, 0.28 mW). Gating the victim buffer's remaining
  registers would save at most about 1 mW, under 1% of the total, with new
  enable logic that only the locked testbench could check, so it was left.
- Leakage, 0.56 mW of standard cells (and 5.2 mW of the SRAMs' own
  Liberty leakage, which the design cannot change). Moving cells to RVT,
  which the flow keeps out, could save at most about half of the first.

Port-register skew
------------------

Sign-off's port-skew item for ``clk`` at SS rose from 18.5 ps in release
1.0 to 41.4 ps, within its limit of 45.5 ps (5% of the period), at
``gen_bank[1].u_bank.u_tracker.valid[1]``. The own clock report, whose port
registers (1,084) are fewer than sign-off's (1,099) and leave out the
tracker's valid registers, shows +10.6 ps. The clock path of that register
runs through ``clknet_5_2_0_clk``, a BUFx4 net on which six SRAM gates are
tapped, and takes 74 ps over that one stage, so the gates' taps slow the
subtree below them. A limit on the gates tapped on one net, or a stronger
driver on such a net, would take this margin back. It was found after the
release run and is not changed in release 1.1.

Excerpts of the log::

   SIGNOFF PASS gardiner_rsf-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco: routed setup WNS 6.9 ps at SS in the functional mode
   eco: 2 pins over their slew limit
   eco: extracted slow setup WNS 6.8 TNS 0.0, hold WNS 20.7 TNS 0.0 ps
   eco: extracted fast setup WNS 195.3 TNS 0.0, hold WNS 7.3 TNS 0.0 ps
   finish: 134791 cells, 40 SRAMs, 16852 taps, 244125 fillers
   clocks: slow 40 SRAMs clocked early by 50.1 to 94.9 ps, mean 68.3 ps
   PASS  slack        36 of 36 items passed, 946 s
   PASS  gatesim      24 of 24 items passed, 1026 s
   PASS  power        4 of 4 items passed, 1047 s
   PASS  clocks       16 of 16 items passed, 3247 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=1.0782e+05 cell_area_um2=20381 wire_length_um=1.99e+06 power_mw=166.61 period_ns=0.909 setup_slack_ns=0.020515 hold_slack_ns=0.004498 ...
   SIGNOFF PASS gardiner_rsf-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   def-compare: PASS outline, pins and SRAM placement identical

The picture ``images/final-routed-layout.png`` shows the released final.
A partial run with ``--record`` on the release build afterwards wrote the
final's figures into ``signoff.csv``.
