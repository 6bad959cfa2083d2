Final revision: SRAM clock gates
================================

Release 1.0's power check puts 124.9 of the final's 242.0 mW in the SRAMs'
Liberty power, 118.6 mW of it as internal energy on the SRAM clock pins.
The ``fakeram`` views charge 1.345 pJ on each clock edge with no chip-enable
condition, and the SRAM clocks ran in every cycle, while the workload run
sets the chip enables in 32% to 48% of the cycles (duty of the ``ce_in``
pins in that run's activity: banks 0, 2, 4 and 6 about 0.32, banks 1, 3, 5
and 7 about 0.47). The final revision's bank now gates each of its five
SRAM clocks with the bank's SRAM request (commit ae36963), as the
specification's section "SRAM clock gates (final revision)" describes. The
base is unchanged.

Every layout below was built from the same synthesized netlist (288 clock
gates, 40 of them the new SRAM gates) and the same placement, from the
clock tree stage on, with 4 threads.

Clock tree of the gated SRAMs
-----------------------------

The first layout used the RTL's gate cell as it is, placed where the
base's SRAM buffer stood. The clock report then showed the SRAMs clocked
late, and the route stage's hold repair met 249 SRAM write-data and 12
SRAM address pins short of hold::

   cts: SRAMs clocked -45.4 to 17.3 ps before the mean register at SS      (RTL gate, ICGx2 LVT)
   clocks: slow 40 SRAMs clocked early by -18.5 to 39.5 ps, mean 19.9 ps

The ICGx2 takes 85 ps at SS into the 25 fF SRAM clock pin, where the base's
BUFx6f takes 36 ps. The tree stage therefore swaps each SRAM's own gate for
a stronger cell. The SLVT x8 gate (29 ps) came first, but its 5.9 fF clock
input, hung six times on one leaf net that spans 90 um, gave that net slews
of up to 316 ps at its far pins, and bank 5 and 6 SRAMs were clocked late
again. The SLVT x5 gate takes about 43 ps with a 2.2 fF input. A leaf net's
far pins also arrive well after its driver, so each gate is now tapped at
the nearest ungated tree pin that itself arrives about 120 ps before the
mean register, rather than on the nearest net whose driver arrives 100 ps
before it.

.. list-table::
   :header-rows: 1

   * - Layout
     - SRAM lead after the tree (SS)
     - Routed SRAM lead, SS and FF
     - Hold ends before repair (at SRAMs)
     - Routed setup, hold (flow's extraction)
   * - Release 1.0, ungated, buffer
     - 33.7 to 75.9 ps
     - 55.1 to 93.6 ps, 30.3 to 63.9 ps
     - 1,275 (0)
     - +5.7 ps, +4.0 ps
   * - RTL gate ICGx2 LVT
     - -45.4 to 17.3 ps
     - -18.5 to 39.5 ps, -16.8 to 39.1 ps
     - 1,466
     - -0.5 ps, +4.4 ps
   * - SLVT x8 gate on nearest net
     - -22.7 to 66.4 ps
     - 13.1 to 89.2 ps, -23.5 to 59.0 ps
     - 1,794 (261)
     - -0.7 ps, +6.3 ps
   * - SLVT x5 gate at 120 ps tap pins
     - 27.0 to 73.9 ps
     - 51.5 to 95.4 ps, 28.4 to 65.3 ps
     - 1,241 (0)
     - -3.7 ps, then +11.0 ps after the setup ECO
   * - Same, gate outside the channel mouth
     - 25.7 to 72.0 ps
     - 50.1 to 94.9 ps, 27.1 to 64.9 ps
     - 1,255 (0)
     - +6.9 ps, +0.9 ps; +6.8 ps, +7.3 ps after the hold ECO

The remaining setup miss of the x5 layout was an ``aclk`` to ``clk``
crossing, ``u_regs.write_toggle`` to ``u_core_regs.inject_target[1]``, with
about 450 ps of hold cells that the route stage's hold repair had put on it
from global-route estimates. On the extracted design the same ends hold by
105 to 155 ps in both modes, so the cells are not needed. The ECO stage now
repairs setup first whenever the routed design misses it, and only then
hold. A partial sign-off run of the last layout then found two pins over
the 320 ps slew limit at SS (324 ps at an ingress register, driven by a weak
LVT hold cell of the route stage on a long wire), so the ECO stage also
repairs slew when the routed design has pins over their limit (167 ps
after). It leaves a design that meets setup, slew and the hold margin as it
is, and the base's only change there remains its one hold end.

Global route
------------

With the x5 gates on the SRAM clock pins, the route stage's second global
route (after hold repair) ended at 583 tracks of overflow, against 55 in
release 1.0, and the congestion report put the worst edges at the SRAM
clock pins of the middle tier, for example (66.7, 194.9) and (68.4, 196.7)
beside bank 3's SRAM 1 clock pin at (67.5, 194.8). The clock pin sits at
the top corner of the SRAM's pin edge, where the channel opens into the
band, and the gate brought its enable and test enable into that mouth. Each
gate is now placed 2 um outside the SRAM's edge, in the band, so that only
the gated clock enters the mouth. The two global routes then ended at 44
and 78 tracks (release 1.0: 23 and 55), and the detailed router again
closed with 0 violations.

Power
-----

A sign-off run of the power, slack and clock checks alone on the x5 layout
with the gates on the pins (commit 6aa0259, ``--only power,slack,clocks``)
gave 36 of 36 slack items passed and the power below, against release
1.0's final. The record "Release 1.1: release run with the final's SRAM
clock gates" gives the same table, in more groups, for the released layout.

.. list-table::
   :header-rows: 1

   * - Group (power check's per-instance table, TT, workload run)
     - Release 1.0
     - SRAM gates (x5 layout, partial run)
   * - 40 SRAMs, Liberty
     - 124.9 mW
     - 52.5 mW
   * - of which internal energy on the clock pin
     - 118.6 mW
     - 47.2 mW
   * - 40 SRAMs, the specification's figure that sign-off adds
     - 86.4 mW
     - 86.4 mW
   * - All other cells
     - 30.7 mW
     - 27.7 mW
   * - Total
     - 242.0 mW
     - 166.6 mW

The saving rests on the ``fakeram`` model, which puts all of an SRAM's
energy on its clock pin with no chip-enable condition, so the saving that
sign-off computes for the SRAMs is an upper bound for a real macro, whose
idle-cycle energy is lower but not zero. The gates' own power and the
changes of the clock tree and the registers do not rest on that model.
