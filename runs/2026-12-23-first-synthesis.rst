First synthesis and the bank count
==================================

The first synthesis of the whole RTL at eight banks, at SS with LVT, RVT
and SLVT cells and the SRAM views, counted 109,140 standard cells, 22,794
registers and 16,178 um2 of standard-cell area, with 15.7% SLVT. The bank
RTL was still being reworked for area at the time. The same script on the
finished RTL of the trial placement gives these figures.

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - Cells
     - Cell area (um2)
     - SRAMs
     - Sustained requests a cycle (NUM_BANKS/4)
   * - 4
     - 57,008
     - 8,851
     - 20
     - 1.0
   * - 5
     - 68,080
     - 10,507
     - 25
     - 1.25
   * - 6
     - 80,130
     - 12,112
     - 30
     - 1.5
   * - 7
     - 91,363
     - 13,754
     - 35
     - 1.75
   * - 8
     - 103,425
     - 15,441
     - 40
     - 2.0

The counts for four to seven banks come from a slightly earlier RTL than the
eight-bank row.

A bank synthesizes to about 11,100 cells with its five SRAMs, against the
plan's 6,700. Its SEC-DED logic takes about 2,900 (eight entry decoders, the
replacement-word decoder and one write encoder), the output queue 1,200, the
decision 1,300, the tracker 950 and the input queue 600. About 15,000 cells
of the whole design are inverters behind the QN-only flops, which keep each
register's polarity equal to the RTL's.

``NUM_BANKS`` stays at 8. Six banks would land nearest 80,000 cells, but
they give 30 SRAMs instead of 40, a sustained rate of 1.5 requests a cycle
against the specification's 2.0 at eight banks, and a floorplan whose three
tiers then reach only 36% utilization. Eight banks keep the 40 SRAMs, the
throughput target and the planned floorplan, at 103,425 cells, which is 29%
over the estimate of about 80,000 and under the 110,000 synthesized cells
that the sign-off machine fits in one level.
