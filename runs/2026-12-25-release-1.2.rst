Release 1.2: spare clusters and port-register skew
===================================================

``make signoff RELEASE=1`` was run once in a clean clone of commit d25e18c,
with an empty build folder and 12 sign-off jobs. It built the base and then
the final from synthesis to the GDS and the hand-off views, ran the own
checks of each routed design and each revision's whole sign-off run with
the release bars, and compared the two DEFs. It took 137 minutes. The
base's layout came out as in releases 1.0 and 1.1, with the same DEF. The
final now carries 208 spare clusters and feeds each SRAM gate through a
buffer of its own (run record "Final revision: spare clusters and the SRAM
gates' taps"). Commit d25e18c is release 1.2.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - Own checks: routed gate in both modes, clocks and port skew,
       utilization and Vt mix, M7 bands, equivalence, reset X-check, scan
       flush, hand-off views read alone; for the final the spare spread
       check and its bad case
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
   * - Setup WNS at SS, hold WNS at FF
     - +19.1 ps, +6.2 ps
     - +19.9 ps, +7.7 ps
   * - Static IR drop, power at TT
     - 1.62% (11.3 mV), 239.2 mW
     - 0.96% (6.7 mV), 167.0 mW
   * - Port-register skew of clk at SS and FF, sign-off's check (limit 45.5 ps; goal of this release for the final at most 25 ps at SS)
     - 17.1 ps, 18.2 ps
     - 32.7 ps, 20.4 ps (41.4 ps at SS in release 1.1)
   * - Synthesized cells, routed cells, cell area, SLVT share
     - 100,753; 121,541; 18,558 um2; 22.4%
     - 107,815; 137,536 (2,288 spares); 20,678 um2; 21.5%
   * - SRAMs clocked early at SS and FF (own clock report)
     - 60.8 to 90.8 ps, 35.0 to 61.6 ps
     - 50.5 to 93.8 ps, 35.1 to 63.6 ps
   * - Route stage global-route overflow (after hold repair)
     - 60 (pending)
     - 24 (37), pending

Slack rests on the SRAMs' typical-only timing, and IR drop and power on
their typical-only power, so those figures are estimates.

Spare cells of the final
------------------------

The placement stage placed 208 clusters of 11 cells each, LVT, fixed and
marked do-not-touch, by the plan in the specification's section "Spare
cells (final revision)".

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area (um2)
   * - Flip-flop
     - ``SDFHx1``
     - 208
     - 75.8
   * - NAND
     - ``NAND2x2``
     - 208
     - 30.3
   * - NOR
     - ``NOR2x2``
     - 208
     - 30.3
   * - AOI
     - ``AOI21x1``
     - 208
     - 24.3
   * - OAI
     - ``OAI21x1``
     - 208
     - 24.3
   * - Inverter
     - ``INVx2``
     - 416
     - 24.3
   * - Buffer
     - ``BUFx4``
     - 208
     - 21.2
   * - XOR
     - ``XOR2x2``
     - 208
     - 33.4
   * - Tie high, tie low
     - ``TIEHIx1``, ``TIELOx1``
     - 208 each
     - 9.1 each
   * - All
     -
     - 2,288
     - 282.0

They take 1.36% of the final's routed standard-cell area (1.57% of its
scan-inserted area). Utilization by the specification's rule is 57.84% for
the scan-inserted netlist and 58.75% with the spares (floorplan check of the
release build). The spread check found the farthest of 91,980 logic cells outside the
SRAM channels 11.7 um from a spare of its worst kind (a buffer), against the
12 um reach, and the farthest of 43,268 channel cells 53.6 um away, against
60 um::

    spares: 91980 cells outside the channels: farthest 11.7 um to a buf spare (_184922_ at 189.6, 292.5), mean of the worst kind 6.1 um, 0 over the reach of 12 um
    spares: 43268 cells in the channels: farthest 53.6 um to a nor spare (_166913_ at 161.7, 154.0), mean of the worst kind 28.5 um, 0 over the reach of 60 um

. No spare cell reaches into
an SRAM channel or a mouth, and with the ingress clusters taken out the
check failed as it must.

.. image:: images/final-spare-clusters.png
   :width: 300
   :alt: Spare clusters of the final among the SRAM outlines

Clocks of the final
-------------------

Sign-off's port-skew item for ``clk`` reads 32.7 ps at SS, 24.9 ps at TT and 20.4 ps at FF, at
``u_egress.u_mc.port_flit[123]`` (439.6 ps against a mean of 407.0 ps at
SS), within the limit of 45.5 ps but over release 1.2's goal of 25 ps at SS.
It was 41.4 ps at SS in release 1.1. That register is clocked through the
memory-controller port's own clock gate and the tree below it, where a
BUFx4 stage takes 60 ps at SS (OpenSTA in the flow, on the release
database), not below an SRAM gate's tap, so the fix at the SRAM gates does
not reach it. The own clock report, which counts the same 1,099 port
registers and agreed with sign-off within 0.3 ps on release 1.1's database,
reads only +8.9 ps on this one; the cause of the difference was not found.
The goal is therefore missed after the attempts in run record "Final
revision: spare clusters and the SRAM gates' taps", which were judged by
the own report. The miss is listed in the README. The own clock report
reads::

    clocks: slow clk 1099 port registers, farthest +8.9 ps from the mean (u_egress.u_ha.port_flit[10]$_SDFF_PP0_)
    clocks: fast clk 1099 port registers, farthest +10.3 ps from the mean (binv_cpl_die_q[0]$_DFF_P_)
    clocks: slow 40 SRAMs clocked early by 50.5 to 93.8 ps, mean 75.4 ps
    clocks: fast 40 SRAMs clocked early by 35.1 to 63.6 ps, mean 51.1 ps

The SRAM leads lie in the window of release 1.1 (50.1 to 94.9 ps at SS,
27.1 to 64.9 ps at FF), the least at FF now 8 ps larger. The 208 spare
flops are leaves of the ``clk`` tree like the other registers.

Margins against release 1.1
---------------------------

Release 1.2 was to keep the final's margins of release 1.1: setup +20.5
ps at SS, hold +4.5 ps at FF and 166.6 mW at TT. Hold improved to
+7.7 ps. Setup is 0.6 ps below, at +19.9 ps, and power 0.4 mW above, at
167.0 mW.

- Setup: the worst paths are the same fabric input paths as in release
  1.1. Their capture registers sat under tree nets that the SRAM gates'
  branches slowed, which gave the input paths a few picoseconds. With the
  gates fed by their own buffers the ingress registers lie nearer the mean
  (3 to 4 ps earlier in the first routed build with the new taps), and the
  hold cells that the fast corner asks of these inputs stayed. The port
  budgets count from the mean register arrival, so the skew that release
  1.2 took back had been lending these paths their last picoseconds.
- Power: the 208 spare flops are clocked (0.29 mW on the workload, by the
  power check's per-instance table), and the 40 tap buffers of the SRAM
  gates take 0.28 mW. The spare gates add 0.002 mW of leakage.

Worst paths of the final
------------------------

The five worst setup paths of ``clk`` at SS in the functional mode, from
sign-off's report (the worst ``aclk`` path has +414.9 ps):

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
   * - +19.9 ps
     - ``req2_flit[34]``
     - ``gen_ingress[2].u_ingress.head_target[5]``
   * - +20.7 ps
     - ``req1_flit[49]``
     - ``gen_ingress[1].u_ingress.head_target[4]``
   * - +20.8 ps
     - ``req0_valid``
     - ``gen_ingress[0].u_ingress.fabric_credits[3]``
   * - +23.3 ps
     - ``req1_flit[49]``
     - ``gen_ingress[1].u_ingress.head_target[2]``
   * - +23.3 ps
     - ``req1_flit[49]``
     - ``gen_ingress[1].u_ingress.head_target[5]``

All five are fabric input paths into the ingress: the region fold that
picks the bank (``head_target``) and the credit counter. They are limited
by the 360 ps input budget, which counts from the mean register arrival,
and by the hold cells on the same nets. The input's minimum delay of 0
against the OCV-derated clock latency asks for hold delay at FF, and the
hold repair put five hold cells on the worst path and made its input
buffer a delay cell, about 240 ps at SS together.

The five worst hold paths at FF (the worst at SS has +23.3 ps):

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
   * - +7.7 ps
     - ``gen_bank[6].u_bank.repl_corrected_data[1]``
     - ``gen_bank[6].u_bank.corrected_codeword[241]``
   * - +8.1 ps
     - ``axi_araddr[10]``
     - ``u_regs.read_address[10]``
   * - +8.2 ps
     - ``gen_bank[0].u_bank.u_input_queue.head_data[14]``
     - ``gen_bank[0].u_bank.u_output_queue.payload[14]``
   * - +8.2 ps
     - ``gen_bank[6].u_bank.u_output_queue.payload[206]``
     - ``gen_bank[6].u_bank.u_output_queue.payload[238]``
   * - +8.4 ps
     - ``u_egress.u_ofw.u_arbiter.priority_mask[5]``
     - ``u_egress.u_ofw.u_arbiter.priority_mask[7]``

They are short register-to-register paths, and one AXI4-Lite input path,
between registers on different branches of the tree. The hold repair after
global routing works to a margin of 5 ps and the ECO stage to 3 ps, so
every hold end at FF lies a few picoseconds above zero.

Base-layer digest
-----------------

The finish stage of the release run wrote the final's base-layer digest
``97fa808a1588af54c92e88571f7e8228ce53fc459123b207ce0230c02d8e6523`` over 389,139 instances (every instance's master, place and
orientation, fillers and taps included). The working build of the same
flow, made in the development folder before the release commit, wrote the
same digest, and so did the CI run of commit d25e18c in a clean clone. The
base's digest is ``738da901...``, and its DEF is byte for byte that of
release 1.1.

Excerpts of the log::

   SIGNOFF PASS gardiner_rsf-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   finish: 137536 cells, 40 SRAMs, 16852 taps, 234711 fillers
   finish: base-layer digest 97fa808a1588af54c92e88571f7e8228ce53fc459123b207ce0230c02d8e6523 over 389139 instances
   spares: PASS
   spare-check-bad: rejected as it must be
   PASS  slack        36 of 36 items passed, 828 s
   PASS  power        4 of 4 items passed, 1482 s
   port_skew/func/SS/clk 0.03269 ns (at most 0.04545), u_egress.u_mc.port_flit[123]$_SDFF_PP0_/CLK at 0.4396, mean 0.407; 0 of 1099 port registers over
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=20678 wire_length_um=1.9613e+06 power_mw=167.03 setup_slack_ns=0.019865 hold_slack_ns=0.007674 ...
   SIGNOFF PASS gardiner_rsf-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   def-compare: PASS outline, pins and SRAM placement identical

The picture ``images/final-routed-layout.png`` shows the released final.
