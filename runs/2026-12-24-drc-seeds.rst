DRC on other windows
====================

The sign-off DRC check runs the kit's deck on 162 of the die's 806
windows, drawn from a seed. The whole sign-off run of the routed base used
the default draw. To see other parts of the die before the release, the
check was run alone on the same routed base (flow of commit 68978e6, DEF
and netlist identical to the signed-off ones) with two other seeds, each
into its own folder:

.. code-block:: sh

   signoff run signoff/gardiner_rsf.toml --only drc --seed 2 -j 4 --out build/signoff-drc-base-seed2
   signoff run signoff/gardiner_rsf.toml --only drc --seed 3 -j 4 --out build/signoff-drc-base-seed3
   signoff run signoff/gardiner_rsf.toml -D revision=final --only drc --seed 2 -j 4 --out build/signoff-drc-final-seed2
   signoff run signoff/gardiner_rsf.toml -D revision=final --only drc --seed 3 -j 4 --out build/signoff-drc-final-seed3

.. list-table::
   :header-rows: 1

   * - Revision
     - Seed
     - Windows
     - Markers beyond a stock block's
     - Stock-class markers (not judged)
     - Verdict
     - Time
   * - base
     - default (whole run)
     - 162 of 806
     - 0
     - 145,090
     - PASS
     - about 30 min
   * - base
     - 2
     - 162 of 806
     - 0
     - 142,951 in 14 rules
     - PASS
     - 1,703 s
   * - base
     - 3
     - 162 of 806
     - 0
     - 143,514 in 13 rules
     - PASS
     - 1,444 s
   * - final
     - default (whole run)
     - 162 of 806
     - 0
     - 149,923
     - PASS
     - about 30 min
   * - final
     - 2
     - 162 of 806
     - 0
     - 147,244 in 14 rules
     - PASS
     - 2,040 s
   * - final
     - 3
     - 162 of 806
     - 0
     - 151,050 in 14 rules
     - PASS
     - 2,120 s

The final revision was checked the same way on its routed database from the
flow of commit 5f3a31b (the flow is unchanged since), in a clone of commit
b8559ad, with ``-D revision=final`` and its own folders, both seeds side by
side at 4 threads each.

The lines of the base's seed 2 run::

   PASS  drc          3 of 3 items passed, 1703 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: the deck ran on 162 of the die's 806 windows; --seed draws others
           note: 142951 markers lie in 14 rules that stock blocks break too, and are not judged

The lines of the final's seed 3 run::

   PASS  drc          3 of 3 items passed, 2120 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: the deck ran on 162 of the die's 806 windows; --seed draws others
           note: 151050 markers lie in 14 rules that stock blocks break too, and are not judged

No marker beyond a stock block's class was found in any of the three draws
of either revision.
The draws may overlap, so together they cover at most 486 of the 806
windows; the rest of the die has not been checked by the deck. The SRAMs
are drawn as their LEF outlines, as in every run.
