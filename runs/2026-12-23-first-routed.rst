First routed base
=================

The base revision went from synthesis to a routed database and a GDS at
full size: clock trees, one hold repair, detailed routing on M2 to M7 under
the M7 reservation, fillers, and a KLayout merge (``make route finish gds``,
four threads, each stage about four minutes). Two passes decided something.

.. image:: images/base-first-routed.png
   :width: 320

The picture shows the routed core with the six reserved M7 bands (grey),
the fabric pins on the west edge and the memory-controller and home-agent
pins on the east.

First pass
----------

Flow of commit 4250ef0, with the replacement SRAM rows parted. The first try
of these scripts, on the trial placement, had left 4 router violations,
M4 spacing at the seam where the two rows of 256x32 SRAMs were abutted (the
lower row's clock pin lies 0.55 um below it). With the rows 2.16 um apart
the seam routed clean.

The sign-off command's checks of logic, timing, layout and decks on this
database (``--only logic,timing,layout,decks``, stopped after the items
below, before DRC and routing had finished) gave::

    FAIL  structure    5 of 7 items passed
            fail unread_input: 51 unread inputs not listed under [[allow]] ...
    PASS  placement, grid, crossings, equiv, lvs, parasitics, corners, power, macros, ir, rtl
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 68 pins over; worst gen_bank[7].u_bank.u_input_queue.u_head_gate.u_cell/SE 0.4894 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.004831 ns (at least 0), req3_flit[29] to gen_ingress[3].u_ingress.port_flit[29]$_DFF_P_/D; 5 of 48124 endpoints miss

Static IR drop in that run: VDD 1.77%, VSS 2.06% (limit 3%), fed at the 96
points of each net where the parent's M8 straps cross the M7 straps at a
40 um pitch. The database had 134,318 cells, of which 19,276 were hold
buffers.

Diagnosis and fixes
-------------------

Most hold misses were scan shift paths between flops under different clock
gates. The chains had been cut by location alone, so each shift path
between gate branches lost its common clock path to the 5% derate (4,305
failing scan-in ends at the tree stage). Hold was also repaired twice, once
on placement estimates and again on global routes, where the clock nets
take other layers. The chains are now grouped by clock gate, and hold is
repaired once, after global route, with a 5 ps margin.

The slew misses were on the scan enable tree and one repair buffer, which
the placement estimates had passed. Slew and capacitance are now repaired
again on global-route parasitics, with the scan enable free. The hold miss
at ``req3_flit[29]`` came from a port reference register chosen before the
wires existed; the constraints are now read again after each change of
parasitics. The unread inputs are the route field of the request flits
(bits 72:65, which the slice writes on its outputs) and the reserved AXI
write bits, now listed bit by bit.

Second pass
-----------

Flow of commit 9f59d9f, on the frozen outline. This database is the one
that the sign-off configuration names.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Cells at the end (taps and fillers aside)
     - 134,318
     - 122,107
   * - Setup WNS, SS, extracted
     - +36.2 ps
     - +8.7 ps
   * - Hold WNS, SS and FF, extracted
     - +11.5 ps, -2.0 ps (TNS -3.6 ps)
     - +14.3 ps, +5.9 ps
   * - Router violations, wiring faults, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - Global-route overflow in the route stage
     - 59 (78 after repair)
     - 57 (84 after repair)
   * - Utilization, cells over core less SRAMs
     - not measured
     - 60.38% (53.90% scan-inserted at the floorplan)
   * - Threshold mix at the end
     - not measured
     - LVT 78.2%, SLVT 21.8%

Worst paths of the second pass on extracted parasitics::

    Startpoint: req3_valid (input port clocked by clk)
    Endpoint: gen_ingress[3].u_ingress.fabric_credits[3]$_SDFF_PP0_
              8.7   slack (MET)                       (setup, SS)
    Startpoint: gen_bank[2].u_bank.u_output_queue.info[7]$_SDFF_PP0_
              5.9   slack (MET)                       (hold, FF)

The clock report (``make clocks``) on the second pass::

    clocks: slow clk 21791 registers, latency mean 369.2, least 352.9, most 398.1 ps
    clocks: slow aclk 87 registers, latency mean 366.0, least 365.6, most 366.8 ps
    clocks: slow aclk mean minus clk mean -3.2 ps
    clocks: slow clk 1084 port registers, farthest +20.0 ps from the mean, limit 30 ps
    clocks: fast clk 1084 port registers, farthest -16.3 ps from the mean, limit 30 ps
    clocks: slow 40 SRAMs clocked early by 50.6 to 92.2 ps, mean 66.9 ps
    clocks: fast 40 SRAMs clocked early by 29.0 to 60.5 ps, mean 43.4 ps

Whole sign-off run
------------------

A whole ``signoff run signoff/gardiner_rsf.toml -j 4`` on the second pass
(commit 9f59d9f) reported these checks before the session ended::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
            note: unread inputs that are listed: 51
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 4281 of 70987 compare points rest on 20000 random cycles
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
            note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  routing      5 of 5 items passed
    PASS  gatesim      24 of 24 items passed

Static IR drop in that run: VDD 1.77% (12.4 mV), VSS 2.06% (14.4 mV), fed
at the 96 points of each net where the parent's M8 straps cross the M7
straps. The checks clocks, drc, mutants and goals had not reported when the
session ended, so the run gave no verdict, and the design is not signed
off. The DRC deck had finished 76 of its 162 windows; their markers fall
mostly in the classes V5.M6.AUX.2, V4.M5.AUX.2, V2.M3.AUX.2, M4.S.5,
V6.M7.AUX.2, LIG.S.4-5 and M5.S.5. Whether a class goes beyond a stock
block's is for the check to judge, and it had not. The same testbench passes mutants (28 of 30, control 20 of 20) in CI's
function checks.

Open
----

The global route still overflows by single tracks (``signoff/pending``),
although the detailed router closes the design. The slew, structure and
port-hold fixes passed in the whole run on the second pass. Its DRC and
clock checks are still to be read.
Slack rests on the SRAMs' typical-only views and is an estimate. Utilization
at the end is 6.5 points over the scan-inserted figure, from the clock
trees, hold buffers and repair.
