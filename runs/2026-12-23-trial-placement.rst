Trial placement of the base revision
====================================

The base revision at eight banks went from synthesis through the
floorplan, power grid, scan swap, stitching and timing-driven placement,
then a trial global route (``make place groute gate check-floorplan``,
commit 00ea259, four threads).

.. image:: images/base-trial-placement.png
   :width: 320

The SRAMs stand in three tiers of mirrored pairs with the replacement tile
in the middle tier, the ingress region at the west end of that tier, and the
six M7 bands (maroon) reserved for the parent. Fabric pins are on the west
edge, memory-controller and home-agent pins on the east, and AXI4-Lite,
clocks, resets and scan on the south.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 257.094 x 308.610 um
   * - Scan-inserted cell area at the floorplan
     - 17,042 um2, 53.95% of the core less the SRAMs
   * - Placed cells and area
     - 118,733 cells, 18,157 um2, 57.48%
   * - Threshold mix of the placed cells
     - LVT 35.7%, RVT 51.7%, SLVT 12.6%
   * - Setup at placement, SS
     - WNS +50.0 ps, TNS 0
   * - Setup on global-route parasitics, SS
     - WNS +4.1 ps, TNS 0
   * - Global-route overflow
     - 587 tracks, 475 of them on M6
   * - Scan chains
     - 15 of 1,458 or 1,459 flops on ``clk``, one of 87 on ``aclk``

The worst setup paths at placement stay inside the banks::

  Startpoint: gen_bank[6].u_bank.decision_entry[33]$_DFF_P_
  Endpoint: gen_bank[6].u_bank.corrected_uncorrectable[0]$_DFF_P_
                                50.0   slack (MET)

They run from the predecessor's decision register through the write
encoder, the same-set bypass and the syndrome into the error flags of the
corrected register. The worst paths that cross the die are
``u_core_regs.inject_bit`` into the banks (+86 ps) and the bank output
queues into the egress merge registers (+117 ps).

On an earlier RTL the same flow read WNS -92 ps. The worst path was the
``ECC_INJECT`` field into every bank's error-correction flags, with about
330 ps spent crossing the die, followed by the same-set bypass through the
decoder (-60 to -80 ps) and the egress to ``mc_flit`` (-22 ps). In the
committed bank the injection field ends at the bank's ``decision_mask``
register, and that path now has +86 ps. The run on the earlier RTL was not
repeated, so the share of each bank change in the gain is not measured.

What is open
------------

The trial global route overflows by 587 tracks, most of them on M6 over the
SRAM tiers, where M7 loses a third of its tracks to the parent's bands and the
egress and steering buses turn down to M5 and M6. It is listed in
signoff/pending; routing starts from this figure. Hold, the clock trees and
detailed routing were not run. The SRAM timing is the typical-only model
with a 10% derate, so every slack here is an estimate.

Checks on this placement: the floorplan and scan check passed every item
and rejected its bad input; the sign-off command's early run passed its
sdc, constrained and exceptions checks on the placed DEF; the placed netlist
was proved equivalent to the RTL with ``scan_en`` held at 0; the reset check
found no unknown control output on the RTL, the synthesized and the placed
netlist; the scan flush passed all 16 chains and rejected a netlist with two
chain links swapped.
