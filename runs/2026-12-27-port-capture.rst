The AXI4-Lite port's capture at the handshake
=============================================

The register file takes the write address, the write data with its strobes
and the read address in the ``aclk`` edge of their handshake. A copy of the
final's register file that took the write data and strobes in every edge
without a W handshake instead passed every bench run, because the bench's
master held each transfer's payload on the pins after its handshake until
the next transfer of that channel, so a capture at any later edge took the
same value.

The bench's change
------------------

After each handshake on AW, W and AR (the side read beside a write
included) the master now drives the complement of the transfer's address,
data and strobes. AXI4-Lite leaves a channel's payload free while its valid
is low, so the port must not depend on it; a port that takes the payload at
any edge but the handshake's now writes or reads with other values. The
change draws nothing from the bench's random generator, so every run's
traffic and timing are as before.

Mutants
-------

Three one-line mutants invert the condition of each capture, so that the
register loads in every edge without its handshake and not in the
handshake's. They were simulated with all twelve runs of the design
description and the sign-off command's bench flags, in a copy of the
sources for each mutant (``tests/mutants/run_mutants.sh`` for the final,
the same build by hand for the base), with the bench of commit b4b7d0d
(before) and of commit 7551726 (after):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before: runs failing
     - After: runs failing
   * - Final: write data and strobes (``rtl/final/rsf_regs.sv``, line 89)
     - none of 12 (survives)
     - 12 of 12
   * - Final: write address (line 86)
     - none of 12 (survives)
     - 12 of 12
   * - Final: read address (line 147)
     - 12 of 12
     - 12 of 12
   * - Base: write data and strobes (``rtl/rsf_regs.sv``, line 88)
     - none of 12 (survives)
     - 12 of 12
   * - Base: write address (line 85)
     - none of 12 (survives)
     - 12 of 12
   * - Unmutated final and base
     - not run
     - none of 12

With the write-data mutant the bring-up write of ``CTRL`` reaches the core
register with the complement of its data and strobes, so ``CTRL`` does not
take the bring-up value, and the first errors are at the output pins of the
slice, in the workload run of the final::

   ERROR model: #18 ch2 die5 op2 region b54940579a set 154 bank 1 in 295 out 302 ha route 00 went to ha, the decision table gives mc bank 1 (miss, free way)

and in its cases run::

   ERROR cycle 302: die 1 takes a line unique: #1 ch0 die1 op2 region 3d3e2c0d40 set 64 bank 2 in 294 out 301 ha route 00 went to ha, expected mc

With the write-address mutant the same write goes to the complement of its
address, which is unmapped::

   ERROR cycle 292: AXI4-Lite write of 000 answered 2, expected 0

The read-address mutant was already caught: it takes the address lines in
the edge before the handshake, when they still hold the previous read's
address, and not in the handshake's, so it answers the previous address.

The final's three mutants are kept as the own mutant set ``port``
(``tests/mutants/port_*.patch``, ``make mutants-port``), which CI runs on
the final beside its function checks with the six runs that the
restore-disable mutants use. The base's two were patched into a copy by
hand and are not part of the repository.

Function checks
---------------

The sign-off command's function checks (``make function``: lock, design,
bench, coverage and mutants, three jobs) passed on both revisions at commit
7551726, run side by side in a checkout of their own:

.. code-block:: text

   base:  PASS  bench        16 of 16 items passed, 405 s
          PASS  coverage     3 of 3 items passed, 410 s
          PASS  mutants      2 of 2 items passed, 1178 s
   final: PASS  bench        16 of 16 items passed, 1067 s
          PASS  coverage     3 of 3 items passed, 1068 s
          PASS  mutants      2 of 2 items passed, 1822 s

Its bench figures equal the sign-off record of release 1.4
(``signoff.csv``) on both revisions: requests a cycle 2.385, 1.98 with half
to each of two destinations and 1.99975 with half on ``mc_``, 0 idle cycles
of ``mc_`` in the turns part, direct latency 7 cycles, the acknowledgement
window reached 348 times (base) and 514 (final), and the final's 150
restores. Mutants: 28 of 30 and 20 of 20 (base), 28 of 30 and 19 of 20
(final), with the survivors that the README lists; coverage 99.688% of
lines and 99.603% of branches (base), 99.711% and 99.6% (final), as in
release 1.4.

CI and the gate-level check
---------------------------

``.ci/run`` in a clean clone of commit 35baa8e with an empty home folder
passed in 46 minutes; its own mutant set ``port`` gave:

.. code-block:: text

   mutants: unmutated                    PASSED    -
   mutants: port_read_address_outside_handshake KILLED    test=reset_core test=reset_axi test=reset_both test=ecc test=random test=cases
   mutants: port_write_address_outside_handshake KILLED    test=reset_core test=reset_axi test=reset_both test=ecc test=random test=cases
   mutants: port_write_data_outside_handshake KILLED    test=reset_core test=reset_axi test=reset_both test=ecc test=random test=cases
   mutants: PASS

On the routed netlists that this CI run built, the sign-off command's
gate-level check (``signoff run --only gatesim``, four jobs, each revision
with its own output folder) passed with the new bench:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1241 s    (base)
   PASS  gatesim      24 of 24 items passed, 2032 s    (final)

No whole sign-off run was made with the new bench.
