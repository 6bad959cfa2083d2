Runs
====

Every run that decided something, newest last. WNS and TNS are setup
figures at SS 0.63 V 100 C in the functional mode, with OCV and uncertainty,
on the parasitics of the stage reached (ideal clocks before the clock tree).
Hold is judged from the clock tree on. Overflow is that of a trial global
route. Area is the standard-cell area. Figures that rest on the SRAMs'
typical-only timing are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, eight banks
     - RTL of a13429c, before its last bank edits
     - synthesis
     - -241 (ideal wires)
     - 
     - not judged
     - 
     - 
     - 16,178
     - `First synthesis <2026-12-23-first-synthesis.rst>`_
   * - Trial placement, eight banks
     - 00ea259
     - placement, trial global route
     - +50.0 (placement), +4.1 (global route)
     - 0
     - not judged
     - 587
     - not routed
     - 15,441 synthesized, 18,157 placed
     - `Trial placement <2026-12-23-trial-placement.rst>`_
