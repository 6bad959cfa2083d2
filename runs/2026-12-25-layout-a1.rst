Layout A1: CTRL.RESTORE_DIS in metal
====================================

Layout A1 of the final revision adds ``CTRL.RESTORE_DIS`` to layout A0, the
routed final of release 1.2 (commit d25e18c), in the metal and via layers
alone. The flow rebuilds A0 from the same checkout, checks its base-layer
digest (``97fa808a...``), and makes the change by script
(``make REVISION=final-a1 finish``; integration notes, "Metal-only changes").
This record gives the change as made, the three ways of cutting it that were
tried, and the sign-off run of A1 at commit f890fef.

.. image:: images/final-a1-change.png
   :width: 420
   :alt: Layout A1: spares taken and the wiring of the changed nets

The picture shows A1 with the SRAM outlines, the 53 spares taken and the
wiring of the 100 changed nets, every other cell and wire left out
(``make REVISION=final-a1 eco-picture``).

The change as made
------------------

The RTL change (``rtl/final_a1/``) has one register in the register block,
one copy register a bank, the two gated terms of each bank's decision and
the read-back bit. Synthesis is flat and names only registers, so
``scripts/eco_map.py`` found the nets of A0 that carry the change's terms by
their values in a simulation of A0's netlist and of the changed RTL's
netlist from the same 16,384 random register states. Every bank of A0 has
one net for the room term (a set not full, or a slot free), which feeds
both ``restore`` and ``no_allocate``. Gating that net with the buffer hit
while the bit is set turns a buffer hit into the row of a full set with
every slot busy, which goes to home with no-allocate and changes nothing.
That is the RTL's gating of ``restore`` and ``no_allocate`` in one cut. With
the patch, every one of the 23,391 registers and 288 clock-gate enables of
the changed RTL's netlist gets the same next state from A1 over the 16,384
states, and sign-off's equivalence check proves it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Cut in A0
     - Spares
   * - Register block
     - ``u_core_regs.restore_dis``: D = not reset and (load ? write data
       bit 3 : value), built in front of D, since the spare's scan pins
       stay on the tie net
     - CTRL load term (after its hold cells), core reset, write data bit 3
     - flop, NOR2 x2 (one an OAI21 with its B pin on the tie-high cell), AOI21, INV
   * - Register block, read-back
     - ``u_regs.axi_rdata[3]``
     - the read mux's bit-3 input, with A0's decode of read address 0
     - OAI21
   * - Each bank (8)
     - ``restore_dis_q``, loaded from the register block's bit
     - the room net: an OR2, OR3, OR4 or NAND3 output of 1 to 5 loads
     - flop, NOR2 (buffer hit and bit), INV and NOR2 (room without it)
   * - Bit to the banks
     - none
     - none
     - BUF x15, a tree that halves the eight copies along their spread

In all, 9 flip-flops, 29 gates and 15 buffers: 53 spares from 22 of the 208
clusters. A NOR2 stands in as an OAI21 when no NOR2 is nearer (4 times).
The spare flops take the names of the registers that they hold, because
sign-off's equivalence pairs registers by name; a name is no mask, and the
base-layer digest stays A0's. One spare buffer's output pin was shut in by
A0's wiring, so the stage ran again without it.

The spares left in each region of the spare plan (``build/final/place/spares.txt``):

.. list-table::
   :header-rows: 1

   * - Region (x by y, um)
     - Clusters
     - Clusters used
     - Spares taken
     - Clusters left whole
   * - band 1 to 257 by 1 to 13
     - 29
     - 9
     - 1 aoi, 6 buf, 3 flop, 3 inv, 5 nor, 1 oai
     - 20
   * - strip 1 to 10 by 13 to 99
     - 8
     - 0
     - none
     - 8
   * - strip 253 to 257 by 13 to 99
     - 6
     - 1
     - 1 nor
     - 5
   * - band 1 to 257 by 99 to 110
     - 27
     - 3
     - 2 buf, 2 flop, 2 inv, 3 nor, 1 oai
     - 24
   * - strip 1 to 43 by 110 to 196
     - 35
     - 0
     - none
     - 35
   * - strip 253 to 257 by 110 to 196
     - 6
     - 0
     - none
     - 6
   * - strip 1 to 124 by 196 to 198
     - 9
     - 1
     - 1 buf, 1 flop, 1 inv, 1 nor, 1 oai
     - 8
   * - strip 173 to 257 by 196 to 198
     - 7
     - 1
     - 1 flop, 1 inv, 1 nor
     - 6
   * - band 1 to 257 by 198 to 207
     - 22
     - 4
     - 4 buf, 1 flop, 1 inv, 2 nor, 1 oai
     - 18
   * - strip 1 to 10 by 207 to 294
     - 8
     - 0
     - none
     - 8
   * - strip 253 to 257 by 207 to 294
     - 6
     - 1
     - 1 buf
     - 5
   * - band 1 to 257 by 294 to 309
     - 45
     - 2
     - 1 buf, 1 flop, 1 inv, 2 nor
     - 43

Three ways of cutting it
------------------------

.. list-table::
   :header-rows: 1

   * - Cut
     - Result
   * - ``restore`` at its first gate (NOR2 on the buffer-hit input) and
       route bit 0 where the output queue takes it (INV, AOI21)
     - Equivalent, but setup at SS -191.3 ps (own timing): the route-bit
       spares landed 25 to 38 um away, and an AOI21x1 and an INVx2 drove the
       long wires on the decision's longest paths.
   * - The set-full and free-slot terms, each raised or cleared by the
       buffer hit
     - Not equivalent: 274 registers differed, because in several banks the
       free-slot term is not one net but enters larger gates from the
       ``busy`` registers.
   * - The room term (set not full or a slot free)
     - Equivalent with one net a bank; worst new path +10.9 ps at SS (own
       timing), and sign-off passes.

Two faults of the mapping showed in sign-off's equivalence check and were
mended before the run below. With the spare flops under their cluster
names, the check paired no register with them, and 641 registers' next
states differed; the flops now take their registers' names. One reset net
that the random states matched was a bank-3 gate whose other terms never
rose in them, so ``u_core_regs.restore_dis`` differed; a net now matches
only if its input cone holds no register but those of the term that it
stands for.

A0's worst slack through each candidate cut net, over all the ends below
it (``make REVISION=final-a1 cut-slack``, own timing at SS and FF), shows
why the room net serves: it has
88 to 131 ps at SS in every bank, where the route bit has 47 to 120 ps on
four ends that sit at the end of the decision.

.. list-table::
   :header-rows: 1

   * - Bank
     - Room net: ends, setup SS, hold FF (ps)
     - Restore root
     - Route bit 0
   * - 0
     - 120, 87.8, 104.4
     - 120, 87.8, 107.1
     - 4, 84.1, 89.5
   * - 1
     - 120, 121.1, 103.5
     - 120, 121.1, 106.7
     - 4, 46.8, 69.6
   * - 2
     - 120, 121.3, 110.5
     - 120, 121.3, 110.5
     - 4, 78.0, 106.4
   * - 3
     - 120, 128.5, 90.8
     - 120, 128.5, 91.0
     - 4, 119.7, 94.1
   * - 4
     - 120, 100.2, 89.2
     - 120, 84.3, 89.6
     - 4, 110.9, 86.7
   * - 5
     - 120, 130.8, 109.6
     - 120, 130.8, 77.8
     - 4, 56.2, 71.0
   * - 6
     - 120, 113.6, 86.5
     - 115, 113.6, 86.5
     - 4, 57.4, 114.2
   * - 7
     - 120, 107.2, 112.3
     - 75, 156.0, 142.9
     - 4, 84.7, 96.0

The cut of the room net costs 31 to 54 ps at SS where both of its spares lay
within 10 um, and 75 to 110 ps where one lay 17 to 35 um away (banks 1, 2
and 6). The specification's figure for a spare (section "Reach of a
cluster") now counts the spare's own delay and the second cell for
polarity.

Routing and layers
------------------

The 100 changed nets (56 new, 44 of A0's that gained or lost pins, among
them the tie nets of the clusters used) were routed on M2 to M6 with every
other net of A0 held as special wiring, in 1 minute, with no router
violation. A route with M7 allowed had the same timing (+10.9 ps against
+9.8 ps), and one kept to M5 missed by 8.3 ps in bank 2, so M6 is the top.
The held-wiring check finds every other net, the 4,143 clock nets among
them, and the power grid with A0's wiring.

The masks that change are M1 to M7 and V1 to V6, 13 in all. M1 and V1 carry
the via landings on the spare pins, which are on M1 in this kit. M2 to M6
and V2 to V5 carry the new wires. V6 and M7 change only where three
rerouted nets of A0 (``_033291_``, ``_061681_`` and the room net of bank 7)
lose their old vias to M7; no new shape lies on M7, and the reserved bands
pass the band check. V7 to M9 keep A0's shapes, which the frozen check
confirms.

Timing of the new paths
-----------------------

``make REVISION=final-a1 new-paths`` times every path through the 53
spares on A1's routed database (own timing, the router's extraction, SS and
FF). The worst setup slack through them is +10.9 ps at SS, on bank 1's room
cut into ``u_output_queue.info[5]``, whose inverter lies 34.7 um from its
cut; the worst hold slack is +15.8 ps at FF, on the read-back into
``u_regs.axi_rdata[3]``. The bit's wire from the register block to the
banks' copies has 234 to 406 ps of setup slack at SS, so the copy register
leaves the long wire the whole cycle, as planned. By sign-off, no path
through a spare is among the worst; A1's five worst ends are those of A0:

.. list-table::
   :header-rows: 1

   * - Check
     - Five worst ends (sign-off, functional mode)
   * - Setup at SS
     - +17.9 ``req2_flit[34]`` to ``gen_ingress[2].u_ingress.head_target[5]``;
       +18.7 and +21.3, +21.4 ``req1_flit[49]`` to ``head_target`` of
       ingress 1; +18.8 ``req0_valid`` to ``fabric_credits[3]`` of ingress 0
   * - Hold at FF
     - +7.7 bank 6 ``repl_corrected_data[1]`` to ``corrected_codeword[241]``;
       +8.1 ``axi_araddr[10]`` to ``read_address[10]``; +8.2 bank 0 and
       bank 6 output-queue payloads; +8.4 an arbiter mask of the
       owner-forward egress

The ingress input paths lose 2.0 ps at SS against A0 (+19.9 ps). Their
wires are A0's, which the held-wiring check confirms, so the loss comes
from the new wires' capacitance beside them or from the extraction of the
changed layout; it was not traced further.

Sign-off of A1
--------------

``signoff run signoff/gardiner_rsf-final-a1.toml -j 10 --record`` at commit
f890fef (the layout, RTL, bench and configuration of the commits after it
are the same) gave SIGNOFF PASS with 29 checks passed and the others not
applicable (antenna, rebuilt, levels, faults, record). The own checks of A1
pass: route gate in both modes, clock report, utilization and threshold
mix, M7 bands, equivalence with the changed RTL (the checker's certificate
accepted), held wiring and its bad case, base layers and the moved-spare
bad case, the mapping's bad case, and the DEF comparison with the base.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 411 s
   PASS  equiv        6 of 6 items passed, 467 s
   PASS  rtl          7 of 7 items passed, 1105 s
   PASS  slack        36 of 36 items passed, 802 s
   PASS  gatesim      24 of 24 items passed, 1802 s
   PASS  clocks       16 of 16 items passed, 3643 s
   SIGNOFF PASS gardiner_rsf-final-a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Target
     - A0 (release 1.2)
     - A1
   * - Setup WNS at SS, hold WNS at FF (and SS)
     - +19.9 ps, +7.7 ps (+23.3 ps)
     - +17.9 ps, +7.7 ps (+23.3 ps)
   * - Static IR drop
     - 0.96% (6.7 mV)
     - 0.96% (6.7 mV)
   * - Power at TT, workload
     - 167.0 mW
     - 167.0 mW
   * - SLVT share, utilization (scan-inserted)
     - 21.5%, 57.84%
     - 21.5%, 57.84% (the same cells)
   * - Throughput, direct latency (bench)
     - 2.00, 7 cycles
     - 2.00, 7 cycles
   * - Port-register skew of clk at SS
     - 32.7 ps
     - 32.7 ps (own clock report 32.7 ps)
   * - M7 bands, DEF comparison with the base
     - pass, pass
     - pass, pass
   * - Cells placed, synthesized
     - 137,536; 107,815
     - 137,536; 108,964 (the changed RTL's netlist, the equivalence reference)
   * - Frozen check: cells added, removed, resized, moved; nets rerouted
     - none
     - 12, 9, 0, 0; 100

The nine spare flops renamed after their registers count as nine cells
removed and nine added. The three further cells added were not identified
by name; the three tie-high cells that now drive the B pins of the NOR
stand-ins, unconnected in A0, are the likely ones. The base-layer item of
the frozen check reports no change, and the digest equals A0's. The 100
nets rerouted are the change's 100 nets. Slack rests on the SRAMs'
typical-only timing, and IR drop and power on their typical-only power, so
those figures are estimates.

Not run or not met
------------------

- The spare spread check with the taken spares counted as used: 2,914
  logic cells outside the SRAM channels are now farther than 12 um from a
  free spare of some kind (farthest 20.6 um, to a NOR). It is listed in
  ``signoff/pending`` as ``spare_reach_a1``.
- The mapping's comparison is a random simulation of 16,384 states; the
  proof is sign-off's equivalence check, and the own equivalence check of
  A1 with the changed RTL.
