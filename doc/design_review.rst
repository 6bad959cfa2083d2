Gardiner-RSF design review
==========================

The plan was reviewed by reading, against the requirements, for faults that
could be shown with a concrete failing case. The fixes are in the plan and
in "Gardiner-RSF specification". No requirement was eased.

Base revision
-------------

Findings 15 to 19 of this table come from a second reading of the fixed
plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the tracker full, die Y's write-back of the last line of region V
       goes to home. The count reaches zero and V is freed. Die Z's read of
       that line misses, allocates, goes direct and reaches memory before
       home writes it.
     - serious
     - A write-back through home leaves presence and count as they are.
       Only clean drops and direct write-backs count a region down.
     - rsf_messages, dir_tracker_full_writeback
   * - 2
     - A release of V's last line hits V while V is being evicted. The way is
       freed by count and reused for R, and the eviction then frees or
       overwrites it again, so R's holder is untracked.
     - serious
     - A region under eviction is never freed by its count. Only the
       eviction engine frees the victim's way.
     - rsf_pipeline, dir_release_during_eviction
   * - 3
     - X's write-back of L1 waits in the ingress buffer while X acknowledges
       the back-invalidate. The eviction ends, V is untracked, and Y reads L1
       direct before the write-back lands.
     - serious
     - A die acknowledges only when its own requests to the region have
       completed. No bank waits for an eviction, so this wait cannot
       deadlock.
     - rsf_messages, model_binv_ack_after_writeback
   * - 4
     - A miss to a full set waited for the whole eviction and left the
       ``mc_`` pins long after cycle 8. A second such miss stalled the bank,
       which with fix 3 deadlocks.
     - serious
     - The miss becomes the engine's pending allocation and goes on at
       once. A miss that finds the engine busy goes to home no-allocate.
     - rsf_messages, dir_full_set_miss_latency
   * - 5
     - With both enables cleared in mid-traffic, eight banks send four home
       requests a cycle into a channel of one flit a cycle, and requests are
       dropped. The same happens with ``ha_credit`` held at zero.
     - serious
     - Egress reservation. A bank starts a request only while its output
       queue has room for all that it has in flight.
     - enables, credits
   * - 6
     - A second miss to a full set was already in the decision stage when
       the engine was busy. Replaying it with its stale copy of the set
       allocated the region twice.
     - serious
     - As fix 4, it goes to home no-allocate.
     - rsf_pipeline, dir_second_miss_busy_engine
   * - 7
     - The last acknowledgement arrives between a lookup's read and its
       decision. The engine frees the way, and the lookup then writes the old
       entry back over the new one.
     - serious
     - The engine finishes as an operation through the bank pipeline, with
       the same-set bypass.
     - rsf_pipeline, dir_ack_sweep
   * - 8
     - After ``rst_n`` alone, the cleared filter sent a read of a line that a
       die still held dirty straight to memory. Old credits and completions
       overran the new state.
     - serious
     - ``rst_n`` clears the filter-valid bit, and every request goes to home
       until software sets it. ``rst_n`` comes with the partners' link reset.
     - reset_core, reset_both
   * - 9
     - A release to way 2 re-encoded way 3's double-bit error into a valid
       entry for another region. The next read of the real region went
       direct while a die held it dirty.
     - serious
     - A poison flag per set, set by any uncorrectable error in the set or
       its replacement word and cleared only by the SRAM clear. An
       uncorrectable entry is written back with its stored bits.
     - dir_poison_release, dir_repl_flip_pending, ecc
   * - 10
     - Three bank tiles of 82.9 um took 248.6 um of a 252 um core, which left
       3.4 um for the ingress buffers and port registers.
     - serious
     - The middle tier holds bank 3, the replacement tile and bank 4, which
       leaves about 38 um at its west end for ingress. Port registers sit at
       the band ends.
     - make check-floorplan
   * - 11
     - With a stall on set conflicts, a stream to one region ran at one
       request every four cycles, so four such streams gave 1.0 requests a
       cycle against 2.0.
     - serious
     - The same-set bypass from the predecessor's decision register replaces
       the stall.
     - four_streams (within workload), rsf_pipeline
   * - 12
     - Four direct requests in one cycle to four banks leave the ``mc_`` pins
       in cycles 7 to 10. No design can send four flits a cycle on one
       channel.
     - minor
     - The bound of eight cycles is read as the latency without contention
       at the bank or the channel. Loaded latencies are reported.
     - latency
   * - 13
     - ECC counters on ``aclk`` missed a one-cycle error flag between two
       ``aclk`` edges, and counted errors in two banks in one cycle once.
     - minor
     - The counters count in the ``clk`` domain, and the AXI side reads them
       as a timed path.
     - dir_ecc_two_banks
   * - 14
     - Eight tracker slots cap the direct rate once completions take over 64
       cycles, and the parent's IR drop adds to the slice's.
     - minor
     - The workload's memory model completes in 40 cycles. The 3% is the
       slice's own share from the parent's M8 crossings, whose pitch the
       integration notes state.
     - workload, IR-drop sign-off
   * - 15
     - With the tracker full, die X's write-back of L goes to home. X reads L
       again once a slot is free, finds presence holding only X, and goes
       direct ahead of its own write-back.
     - serious
     - A die issues no request for a line while its write-back of that line
       is outstanding. A write-back through home completes when home has
       written memory.
     - rsf_messages, dir_reread_after_writeback
   * - 16
     - X drops a clean line of V and acknowledges V's back-invalidate while
       the drop waits in ingress. V is freed and allocated again by Y's read,
       and X's late drop counts the new entry down to zero while Y holds a
       line.
     - serious
     - Clean drops go on to home after the bank's decision, and home
       completes them. A die acknowledges only when it holds no line of the
       region and all its requests to it, drops included, have completed.
     - rsf_messages, dir_late_drop
   * - 17
     - A ``READ_UNIQUE`` to a full set with a busy engine goes to home
       no-allocate. X stores into the use-once fill and holds modified data
       of an untracked region, and Y's read of the line goes direct.
     - serious
     - Home answers a no-allocate ``READ_UNIQUE`` with a retry. A unique fill
       that arrives for a back-invalidated region is written back before the
       acknowledgement.
     - rsf_messages, dir_unique_no_allocate
   * - 18
     - Reads of the victim during an eviction added their dies to it, and
       each added die needed another round of back-invalidates. A die that
       reread the victim after each one kept the eviction from ending.
     - serious
     - Once an eviction starts, reads of the victim go to home no-allocate
       and add no die, so one round of back-invalidates always ends it.
     - rsf_pipeline, dir_victim_reread
   * - 19
     - Two banks evict regions that die 3 holds. An acknowledgement carrying
       only the die can be counted by the wrong engine, which then frees its
       victim while die 3 still holds lines of it.
     - serious
     - Back-invalidates carry bank and victim slot, and acknowledgements
       carry die, bank and slot.
     - dir_binv_tag

Coverage of the base revision
-----------------------------

Every test that the table names is in the testbench, and all twelve runs
pass in the sign-off command's bench check: workload (with four_streams),
latency, directed, eviction, enables, credits, reset_core, reset_axi,
reset_both, ecc, random and cases. The cases run holds one test for each
counterexample of the protocol models (model_*). After each AXI4-Lite
handshake the bench's master drives the complement of the transfer's
address, data and strobes, which the protocol leaves free while valid is
low, so that a port taking them at any edge but the handshake's writes or
reads other values in every run. The four_streams test
checks that four single-region streams are not held to the rate of a
same-set stall (1.0 requests a cycle) and reach 95% of what their busiest
output allows (1.52 requests a cycle). It does not reach 2.0, because a
stream of requests to one region sends most of them to one destination.

Finding 7's sweeps check the acknowledgement exactly wherever the interface
gives one outcome. Where a lookup waits behind other requests to its bank,
the interface allows either side of the final write, and the sweeps accept
either. The random run sends acknowledgements behind requests to their
region and accepts either side wherever the interface leaves the order
free, keeping each bank state that fits what the pins show. On the base its
run at commit 5f3a31b reached that window 300 times.

Final revision
--------------

The plan's section on the final revision, the victim buffer, was reviewed
once more in the same way, against the requirements and the base's
specification, interface and protocol models. Its findings are numbered 15
to 22 after the plan's first fourteen, apart from the base's second reading
above, and the tests and model variants that cover them carry those
numbers. Findings 15 to 17 are serious and 18 and 19 moderate. Findings 20
to 22 are rules that the plan had left open.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Set 0x40 of bank 2 is full, and its victim V, held by dies 1 and 2,
       enters slot 0 while die 1 holds line L1 modified. Die rule 1 makes die
       1 write L1 back before it acknowledges, so the write-back always hits
       slot 0. If it restored V, V would evict W into slot 1, W's own
       write-backs would restore W and evict the next region, and one miss
       would back-invalidate four live regions and fill every slot.
     - serious
     - Only reads restore. A write-back or clean drop that hits the buffer
       goes to home and changes nothing.
     - rsf_messages_final-FINDING_15, rsf_pipeline_final-FINDING_15,
       final_writeback_no_restore
   * - 16
     - V, held by die 1, enters slot 0 while die 1 reads it every 20 cycles
       and each read stays 40 cycles in the tracker. Each read restores V
       and goes direct, so the tracker always holds a read of V and slot 0
       never drains or launches. Two such regions in one set evict each
       other until every slot is taken, and no eviction is sure to end.
     - serious
     - A restore before the launch cancels the eviction and frees the slot,
       and wins over a launch in the same cycle. After the launch the
       restored entry leaves the buffer compare.
     - rsf_messages_final-FINDING_16, rsf_pipeline_final-FINDING_16,
       final_restore_launch_cycle
   * - 17
     - A drain check of the base's kind for each slot adds 24 comparators of
       40 bits to a bank. With the buffer itself that is about 2,260
       um\ :sup:`2` against the 1,272 um\ :sup:`2` that 58% of the frozen
       core leaves, about 61% utilization and 118,000 synthesized cells,
       more than the 110,000 that sign-off fits in one level.
     - serious
     - One set of eight comparators a bank matches the entering victim
       against the tracker, and a 4 by 8 bit matrix, cleared by
       ``mc_cpl_``, then keeps each slot's drain. No later decision
       allocates a direct request to a waiting slot's region, so the rows
       are set only at entry.
     - rsf_pipeline_final-FINDING_17, final_drain_sweep (the single-cycle
       sweep on a buffered region), cell count and area of the final's
       synthesis against the base's, ``make utilization REVISION=final``
   * - 18
     - V, held by dies 1 and 4, is in slot 0. Die 4 acknowledges at cycle
       300, and die 2's read at cycle 400 restores V with dies 1, 2 and 4 and
       goes to home. After die 1 has acknowledged too, every read of V by
       die 2 still goes to home, although no other die holds a line.
     - moderate
     - A restore gives the dies that have not acknowledged, plus the
       requester, as presence. Die rule 1 keeps this exact.
     - rsf_messages_final-FINDING_18, rsf_pipeline_final-FINDING_18,
       final_restore_presence
   * - 19
     - Die 1's acknowledgement and die 3's read of V are at the pins in cycle
       500 with the bank otherwise idle. The interface has the read decided
       first, as a restore, but a slot freed at its last acknowledgement is
       gone before the read's decision, and the read misses.
     - moderate
     - The slot stays until a free operation through the bank pipeline,
       with the base's rule for the final operation's place in the queue,
       so the interface's order holds. The interface says what before and
       after mean for a buffered region, and where either is allowed.
     - final_ack_sweep (the acknowledgement swept over each cycle around a
       read of a buffered region), rsf_pipeline_final
   * - 20
     - A read that hits the buffer for a full set while all four slots are
       busy had no rule. Waiting for a slot would bring back finding 4's
       deadlock through die rule 1.
     - open rule
     - Home, no-allocate, no change. The read never waits.
     - rsf_pipeline_final-FINDING_20, final_all_slots_busy
   * - 21
     - A restored slot left in the buffer compare lets a second read
       restore a second copy of the region into the set.
     - open rule
     - The restored entry leaves the compare at the restore.
     - rsf_pipeline_final-FINDING_21, final_second_restore
   * - 22
     - A region restored after the launch and evicted again has
       back-invalidates open from two slots, which the base's message model
       treats as unexpected.
     - open rule
     - Allowed. The slot number on ``binv_`` and ``binv_cpl_`` tells them
       apart.
     - rsf_messages_final-FINDING_22, final_two_open_binv

The directed tests are in the testbench's cases run on the final revision,
and the model runs are made by ``make model``. The final's testbench passes
every one of its runs in the release runs of the final revision (run record
"Release 1.0: release run of both revisions").

Second review of the final revision
-----------------------------------

The final revision was read a second time from the requirements, the
specification and the interface alone. The findings are numbered 23 to 30
after the first reading's. Finding 23 is serious, 24 and 25 moderate and 26
to 30 minor. Findings 23 and 24 are rules of the die side and hold for the
base as well.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - Slot 2 of bank 1 has sent die 5 a back-invalidate for V when
       ``rst_n`` is applied. After the reset a miss moves W, held by die 5,
       into slot 2 of bank 1. Die 5 now acknowledges V, the acknowledgement
       carries bank 1, slot 2 and die 5, and it clears die 5 in W's slot
       while die 5 still holds lines of W. The link reset cannot drop it,
       because the die makes it.
     - serious
     - Die rule 6: a die discards every back-invalidate that it received
       before the end of a link reset and never acknowledges it. This holds
       in the base too, whose slot is always 0. The specification's claim
       that late acknowledgements match no slot is corrected.
     - reset_core on the final revision with back-invalidates outstanding
       at ``rst_n``, final_reset_stray_ack (an acknowledgement after the
       reset that matches no busy slot changes nothing)
   * - 24
     - All four slots of a bank are busy, and die 2 holds lines of all four
       victims. Each read by die 2 of a victim is a buffer hit with every
       slot busy, so home retries it. Die 2 sends each retry again before
       it acknowledges, which die rule 1 forbids while a request is
       outstanding, and no slot is ever collected. The base's victim row
       allows the same.
     - moderate
     - Die rule 1 is extended. From a back-invalidate until its
       acknowledgement, a die sends no request for the region other than
       the write-backs and clean drops that empty its lines, retries
       included.
     - A rule of the die side, kept by the testbench's die models. No
       behaviour of the slice changes.
   * - 25
     - A free operation is armed as an otherwise idle bank receives a direct
       request. The operation starts first, and the request is at the
       ``mc_`` pins in cycle 9. The interface called the request isolated
       and gave no start time for the operation.
     - moderate
     - The free operation, like the base's final write, starts in the
       bank's next free start cycle once the requests ahead of it have
       started, and needs no output-queue room. A request arriving after
       the arming waits up to two cycles. The bound of 8 cycles is for a
       request that meets no other request or operation at its bank.
     - latency (isolated requests only), final_ack_sweep (records the
       latencies beside a free operation)
   * - 26
     - ``ECC_INJECT`` is armed for a set of bank 3 while a slot of bank 3 is
       collected. The free operation starts before the request and flips
       the bit in the victim's set instead.
     - minor
     - The register description makes arming safe only while
       ``STATUS.EVICTING`` is 0. The base's final write takes an injection
       in the same way. No change to the RTL.
     - ecc (arms with ``EVICTING`` at 0)
   * - 27
     - Every slot register was behind the slot's clock gate and loaded at
       entry, but ``unacked``, ``to_send`` and the state bits change on
       acknowledgements, sends, launch, cancel and free, and need the
       synchronous reset.
     - minor
     - Only region, owner, state and count are gated and loaded at entry.
       The control bits, ``unacked``, ``to_send`` and the matrix rows are
       ungated registers with the synchronous reset.
     - reset_core on the final revision with slots busy
   * - 28
     - A restore after every acknowledgement writes the count plus one, and
       a count of 127 stays, so the region may never be freed by its count.
     - minor
     - None. Such a restore is rare, because the slot is about to be freed.
       A count that is too high is safe and only delays the region's
       release until its next eviction, and one rule for the count keeps
       the restore simple.
     - None needed, because only performance is affected
   * - 29
     - The area budget left out the 4:1 select onto ``binv_``, the 4:1
       select of the 52 restore bits, the matrix set and clear, the
       acknowledgement decode, the capture of owner, state and count, the
       clock gates and the snapshot. They take about 42 um\ :sup:`2` a
       bank, which leaves about 12 of the 80 um\ :sup:`2` for the changed
       decisions.
     - minor
     - The budget lists these items. The synthesis of the final revision,
       counted against the base's, decides.
     - Cell count and area of the final revision's first synthesis run
       against the base's
   * - 30
     - Text kept from the base said that the bypass and the egress
       reservation are the bank's only bypass and stall, that a miss to a
       full set moves the victim, and that a slot keeps its entry until
       every die has acknowledged. The free operation holds later requests,
       a write-back miss moves nothing, and a slot stays until its free
       operation.
     - minor
     - The wording is corrected for the final revision. The free
       operation's place in the queue and the cancel over a launch are
       listed beside the stall and the bypass. The interface's row for a
       full set with every slot busy now names reads only.
     - Reading only

The same reading raised seven questions, which the specification and the
interface now settle:

* An idle bank starts a request as soon as it arrives, so the phase of the
  starts is not fixed, and a start never follows another in the next cycle.
* A free operation checks its set like any operation. A new uncorrectable
  error in the set or its replacement word poisons the set and counts once
  in ``ECC_UNCORRECTED``.
* A free operation needs no output-queue room and no input-queue place. A
  second one can be armed only after the first has started, and slots
  collected in between wait for it.
* The interface's row for the last acknowledgement and a read applies to a
  slot not restored. A restored slot is out of the buffer compare, so its
  last acknowledgement changes nothing that a read sees.
* The rows for the last acknowledgement and for the restore's presence hold
  together. A read decided before the slot is freed restores, and its
  presence may already lack the acknowledging die.
* A ``binv_`` flit at the pins in the cycle in which ``rst_n`` takes effect
  is discarded by its die under die rule 6.
* A register write is certain to have taken effect only once its
  ``axi_bvalid`` has risen, so a write that ``aresetn`` abandons may or may
  not have changed ``CTRL``. Software writes ``CTRL`` again after the reset.

The tests named in this table run in the final's testbench, which passes in
the release runs. The case final_reset_stray_ack of finding 23 runs in the
reset_core run of the final: after a core reset it sends
acknowledgements for every slot and one to a waiting slot, and checks that a
later victim of the same die is still back-invalidated and restored with that
die in its presence.

SRAM clock gates of the final revision
--------------------------------------

The final revision's SRAM clock gates change the clock structure, so the
requirements and the section "SRAM clock gates (final revision)" of the
specification were read once more, alone. The reading worked through an
SRAM access in the first cycle after its bank was idle, a same-set bypass,
the write-back three cycles after a read, the SRAM clear after reset, scan
shift and capture, and a core reset alone in mid-traffic, and recomputed the
gate's timing from the ASAP7 views. Findings 31 to 35 follow. Finding 31 is
serious, 32 to 34 moderate and 35 minor.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - The gate was said to arrive where the buffer's output did. The RTL's
       ICGx2 takes 83 ps at SS into the 25 fF SRAM clock pin, against 37 to
       52 ps for an SLVT buffer, so the SRAMs' lead falls to about 17 ps and
       the SRAM inputs miss hold. The first layout showed it: the SRAMs
       were clocked -45 to 17 ps before the mean register after the clock
       tree.
     - serious
     - The flow gives each SRAM gate the SLVT x5 cell (about 43 ps, 2.2 fF
       input) and taps it at a tree pin that arrives about 120 ps before
       the mean register. The x8 cell was tried first, and its 5.9 fF input
       slowed the leaf nets by up to 300 ps.
     - Clock report of the routed final; hold at FF in sign-off
   * - 32
     - The hold margin at the SRAM inputs was given without a corner, the
       hold uncertainty or the derate. At FF the lead shrinks to about
       60 ps while the typical-only view still asks 55 ps, so the scheme
       is at -1 to -9 ps on paper.
     - moderate
     - The specification derives the margin at FF with the 8 ps of
       uncertainty and the derate, and states that the hold repair after
       global routing adds delay to every SRAM input that still misses.
     - Hold at FF in sign-off
   * - 33
     - The workload was said to enable the SRAMs in 32% to 48% of the
       cycles, while 2.0 requests a cycle over eight banks keeps every bank
       working in at least half of them.
     - moderate
     - The specification gives the figure with its window. The mixed traffic
       at 2.0 requests a cycle keeps each bank working in about half the
       cycles, and the four single-region streams after it load only the
       odd banks.
     - The power check's activity: chip-enable duty of each bank
   * - 34
     - The PDK's SRAM model ORs a write into the word, so the clear after
       reset would leave unknown words after power-on, or stale entries
       after a reset in mid-traffic.
     - moderate
     - The simulations use models that replace the word on a write (the
       project's own in ``tests/models``, and the sign-off command's
       corrected model). The specification says so. This holds for both
       revisions.
     - Bench ``reset_core``; four-state reset check of the final's netlist
   * - 35
     - In the base an idle SRAM's read output goes unknown in simulation on
       every edge with the chip enable clear, while a gated SRAM keeps its
       last word, so a late use of read data would show in the base and
       pass in the final.
     - minor
     - The specification states that the bank uses the read data only in
       the cycle after its read edge, when the corrected registers load
       behind their gate on ``stage1_valid``.
     - Reading only; no run of the final can show a late use

The same reading found no fault in the first access after an idle bank, the
same-set bypass, a start next to a write-back, the clear and its last cycle,
scan shift and capture, a core reset in mid-traffic, the glitch freedom of
the gate, and the enable's setup (about 680 ps of budget) and hold (about
90 ps at FF) at the gate.

Review of the late change
-------------------------

The late change, ``CTRL.RESTORE_DIS`` in layout A1 of the final revision,
was read against the requirements, the interface, the final's RTL and the
routed A0 of release 1.2. The change has to be made in the metal and via
layers alone, so the reading covered how it is mapped onto spare cells and
signed off as well as what it does. Findings L1
to L7 follow. L1, L3 and L4 are serious, L2, L5, L6 and L7 moderate.

Release 1.3 made the change as layout A1. Release 1.4 lays the final out
anew with the bit in its RTL (``rtl/final/``), so the findings on the
metal-only procedure (L3, L4, L6, L7 and R10, R11, R13, R14 below) concern
release 1.3 alone, whose scripts run at commit 88c3a05. The findings on what
the bit does hold for the final revision as it is now.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Only ``restore`` is gated, and the bit is set. Set S of bank 2 is
       full and slot 0 is free. A miss moves region R, held by die 1, into
       slot 0. Die 3 then reads R unique, a buffer hit. ``restore`` is 0,
       but the final's ``no_allocate`` term needs every slot busy, so the
       flit goes to home with the no-allocate bit clear, and die 3 caches
       the line and stores into it. Slot 0 back-invalidates die 1 alone and
       is freed, and no way or slot tracks R. Die 4 reads R, misses, goes
       direct and gets stale data. The row with a free way fails in the
       same way.
     - serious
     - Each bank gates ``restore`` and ``no_allocate``. While the bit is
       set, every read that hits the buffer goes to home with the
       no-allocate bit set and changes nothing, in all three buffer-hit
       rows.
     - a1_restore_dis_row_free_way, a1_restore_dis_row_free_slot,
       a1_restore_dis_row_full (each checks the no-allocate bit and a later
       read of the region by another die), rsf_pipeline_final and
       rsf_messages_final with the bit as a free input,
       rsf_pipeline_final-FINDING_L1, rsf_messages_final-FINDING_L1,
       model_a1_restore_only
   * - L2
     - The bit is an enable with reset value 1. Software of release 1.2
       writes ``CTRL`` = 0x7 after every reset, which clears bit 3, so A1
       stops restoring at its first bring-up and every buffer hit goes to
       home, although no software asked for it.
     - moderate
     - The bit is a disable, ``RESTORE_DIS``, with reset value 0. A write
       of 0x7 leaves the restores on.
     - a1_bringup_0x7_restores (a write of 0x7 after a core reset, then a
       buffer hit that restores), a1_ctrl_readback in the base, A0 and A1
   * - L3
     - The reach of a spare cluster was derived from the wire to and from
       the spare alone, 18.9 ps at 12 um. The spare cell itself was left
       out. A ``NAND2`` adds 13 to 20 ps at SS, and a term of the other
       polarity needs a second cell, so a change through two spares costs
       about 40 ps against the +19.9 ps of setup margin that A0 has at SS.
     - serious
     - The cost of a spare includes its cells. Before a cut point is
       chosen, A0's slack is reported at every endpoint below each
       candidate cut point, and only points with room for the spare path
       are used.
     - Slack report of the candidate cut points on A0, setup at SS in
       A1's sign-off run
   * - L4
     - The integration notes route the changed nets again and then run the
       detailed router over the whole design. That route can move wires
       that the change does not touch, clock trunks among them, on a layout
       whose hold slack at FF is under 8 ps (+7.7 ps in release 1.2). A hold
       violation found then cannot be repaired without base layers.
     - serious
     - Only the changed nets are routed, with every other net held. The
       clock nets are shown to be unchanged against A0.
     - The rerouted-net count of sign-off (``nets_rerouted``) against the
       change's own net count, hold at FF in A1's sign-off run
   * - L5
     - The interface said that a read that goes to home only because the
       tracker is full or an enable is clear still allocates, restores or
       starts an eviction. Read with the new bit as one more ``CTRL``
       control, that rule contradicts the new rows, and a testbench written
       from it expects restores that A1 must not make.
     - moderate
     - The rule names ``DIRECT_EN`` and ``FORWARD_EN``. ``RESTORE_DIS`` has
       a rule of its own in the interface (Decisions, Restores disabled
       (A1)).
     - a1_enables_clear_restores (restores with both enables clear and the
       bit clear, none with the bit set), a1_restore_dis_row_full
   * - L6
     - The change is costed as one gate a bank. The routed netlist is flat,
       and synthesis has merged ``restore`` and ``no_allocate`` into other
       logic, so neither has a net of its own at which one gate could be
       inserted, and the spares that the change needs cannot be counted.
     - moderate
     - The changed cones of A1's synthesized logic are mapped onto A0's
       netlist. For each bank the run lists the nets to cut, the spare
       clusters used and the kinds of cell taken.
     - The patch table of A1's run record
   * - L7
     - Sign-off reads one configuration file for the final. A1 needs a
       ``[frozen]`` table that holds the base layers of A0 and its own
       locked limits, which the final's file cannot carry without changing
       the final's sign-off.
     - moderate
     - A1 gets ``signoff/gardiner_rsf-final-a1.toml`` with its own
       ``[frozen]`` table and the locked limits. The base's and the final's
       files stay as they are.
     - A1's sign-off run, the base's and A0's sign-off runs unchanged

The bank copy of the bit and the write around a buffer hit are covered by
a1_write_around_hit, which places the write in each cycle around a buffer
hit in both directions, and the resets by a1_reset_first_cycle_core,
a1_reset_first_cycle_axi and a1_reset_first_cycle_both. a1_restore_resumes
checks that restores come back when the bit is cleared.

The late change was then read a second time, on its own, from the
requirements, the specification and the interface, and from the RTL of the
base, A0 (``rtl/final/``) and A1 (then ``rtl/final_a1/``), by reading alone and
without simulation. The reading worked through fifteen scenarios, R1 to R15,
and found the change to the decision correct. While a bank's copy of the bit
is set, a read that hits the buffer in a set that is not poisoned goes to
home no-allocate and changes nothing, and no region is left untracked. R1 is
serious, and it is older than A1. The other findings that need something are
minor.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` falls while software writes ``CTRL`` = 0x9. The port's
       accept flag was an ``aclk`` register fed by the synchronized core
       reset, so it fell only at the first ``aclk`` edge at which the core
       logic was in reset, and the port could still take the write's
       address or data at that edge. The port held the write through the
       reset and committed it early in the SRAM clear. ``FILTER_VALID`` was
       then set before the dies had flushed, and a read of a region that a
       die took before the reset missed and went direct while that die
       could hold it dirty. The base and the final of release 1.3 do this.
     - serious (older than the late change)
     - Mended in the RTL of both revisions for release 1.4. An ``aclk``
       register loaded from the synchronizer's second flop closes the port,
       and the core reset is held two ``clk`` cycles past the synchronizer,
       so no ready is high at a ``clk`` edge at which the core logic is in
       reset. A write whose address or data is held when the port closes
       changes no register and gets ``SLVERR`` after the reset. The
       interface (Clocks and resets) states the timing.
     - reset_core_axi_port (reset_core run, base and final): a ``CTRL``
       write, address and data together or data one ``aclk`` cycle later,
       and a read, swept from six ``clk`` cycles before the fall of
       ``rst_n`` to eight after it; it checks the readies at every edge,
       each handshake, the response and ``CTRL`` after ``CLEAR_DONE``
   * - R2
     - After a core reset, software sets ``FILTER_VALID`` and
       ``RESTORE_DIS`` in one write of 0xF. The bit is clear through the
       whole flush, and it reaches the decisions one cycle after
       ``FILTER_VALID``, so a read at the pins in cycle B-5 or earlier that
       waits at its bank can still restore and go direct. This matches the
       documents, but it defeats software that wants restores off.
     - minor
     - The interface (Clocks and resets, Bring-up after a core reset) gives
       the sequence: ``CTRL`` = 0x6 at ``CLEAR_DONE``, or 0xE in the final to keep
       restores off, then the flush, then ``FILTER_VALID`` set.
     - a1_write_around_hit (the new value from cycle B-4 on, in both
       directions), a1_reset_first_cycle_core and a1_reset_first_cycle_both
       (a ``CTRL`` write in the first cycle after the reset holds through
       the clear and the flush)
   * - R7
     - The register table and the first sentence of the specification's
       Restores disabled (A1) said that every read that hits the buffer goes
       to home no-allocate while the bit is set. In the RTL a read into a
       poisoned set goes to home without the no-allocate bit, as in the
       released final.
     - minor (documents)
     - Both now say "in a set that is not poisoned". The specification
       gives the reason this is safe: the poison lasts until the SRAM clear
       after the next core reset, and every request to the set goes to home
       until then.
     - a1_restore_dis_poisoned
   * - R10
     - The change was counted in registers and gates without a map onto
       the spare cells. The spare flop has only an inverted output, the
       clusters hold no AND, and in A0's flat netlist the RTL's terms need
       not exist as nets, so the count could not be checked.
     - minor
     - The run record "Layout A1: CTRL.RESTORE_DIS in metal" gives the map
       for the register block and each bank, the nets cut and the spares
       taken (9 flops, 29 gates and 15 buffers from 22 clusters). In each
       bank it gates the room term (set not full, or a slot free) with the
       buffer hit and the bank copy. That one cut gates ``restore`` and
       ``no_allocate`` alike, and A0's netlist has the room term as one net
       a bank.
     - Sign-off's equivalence of A1 against its RTL and its frozen check on
       A1
   * - R11
     - The single-cycle paths that the change adds were not timed: the
       bit's wire from the register block to eight banks, driven by a spare
       flop of x1 drive, and the gate added in each decision against A0's
       setup margin at SS.
     - minor
     - The same run record gives the tree of 15 spare buffers that carries
       the bit to the banks, A0's slack at each candidate cut net, and the
       timing of the new paths at SS and FF. The room net has 88 to 131 ps
       of slack at SS in every bank of A0, so the cut stays off the worst
       paths.
     - Sign-off's setup slack at SS and hold slack at FF on A1, and its
       frozen check
   * - R13
     - The nine registers that A1 adds (the core register and the eight
       bank copies) are spare flops with their scan pins tied low. They are
       in no chain, so scan tests none of their faults, while the interface
       said that chains 0 to 14 hold the ``clk`` registers.
     - minor
     - The specification and the interface said so for A1. In release
       1.4 the bit is in the final's RTL, and its nine registers are scan
       flops in the chains like every other.
     - The A1 cases, which decide a buffer hit with the bit set in banks 0
       and 2 to 7, and the random run of A1, which toggles the bit under
       traffic to every bank
   * - R14
     - The requirements ask for the RTL of a metal-only change as a patch
       in ``eco/`` that the flow applies to a copy of the RTL. A1 keeps its
       five changed files whole in ``rtl/final_a1/``, beside the released
       ones, with its own design description.
     - minor (deviation)
     - Kept in release 1.3. In release 1.4 the final's own RTL holds the
       bit, so no RTL of a metal-only change remains.
     - A1's sign-off run from its own design description, and the base's
       and A0's sign-off runs unchanged
   * - R15
     - Software written for release 1.2 writes ``CTRL`` with bit 3 clear,
       because its bring-up writes 0x7. A probe that writes bit 3 to tell A0
       from A1 overwrites ``FILTER_VALID`` and the enables, and in A1 it
       leaves restores off.
     - minor
     - Release 1.3's interface said what release 1.2 software writes and
       gave the probe. In release 1.4 every final has the bit, so no probe
       is needed, and the interface (Restores disabled) says that software
       that writes bit 3 clear leaves restores on.
     - a1_ctrl_readback (bit 3 reads back in A1 and reads 0 in the base
       and A0), a1_bringup_0x7_restores

The reading found no issue in R3 to R6, R8, R9 and R12, which the
testbench covers as follows: the bit set or cleared with a slot waiting or
launched (R3) by a1_restore_resumes, a1_restore_dis_row_free_slot and
a1_ack_sweep_restore_dis, a read in or near the launch cycle (R4) by
model_a1_restore_only, the write between a read's compare and its decision
(R5) by a1_write_around_hit, the bit with ``FILTER_VALID`` or an enable
clear (R6) by a1_enables_clear_restores, the three resets (R8) by
a1_reset_first_cycle_core, a1_reset_first_cycle_axi,
a1_reset_first_cycle_both, a1_ctrl_readback and final_reset_stray_ack, every
slot busy and the last acknowledgement or free operation (R9) by
a1_restore_dis_row_full and a1_ack_sweep_restore_dis, and the read-back
from ``clk`` to ``aclk`` (R12) by a1_ctrl_readback.

Review of the core reset and egress changes
-------------------------------------------

Release 1.4 changes two parts of the plan. The core reset is held two
``clk`` cycles past its synchronizer, so that the AXI4-Lite port closes
before the core logic enters reset (finding R1), and each destination's
egress arbiter serves first the banks that are stalled on a full output
queue and the heads that have waited 15 cycles, so that a destination that
takes half of the traffic stays busy on random regions. One reader who had
no part in either change read them against the requirements and the plan,
checked the RTL, and ran the testbench with switches that take each part of
the egress change out. The reset change held in every case worked through:
both ``aclk`` phases, a metastable first flop, writes at the last open edge,
each reset alone and both together at their minimum length, and the new
timing paths. T1 and T2 concern the egress change and are moderate.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Half of the requests go direct and half to home, on random regions,
       with completions after 6 cycles, so that ``mc_`` and ``ha_`` each
       take exactly half. When every bank is backed up, all eight heads can
       be for ``ha_`` with the ``mc_`` flits queued behind them, and every
       bank is urgent, so the first class is the same as plain round robin.
       ``mc_`` then idles in 11 to 24 of 4,000 cycles (seeds 1 to 3, 1.986
       to 1.9945 requests a cycle), against 112 to 133 without the first
       class.
     - moderate
     - None in this release. The fix is a queue for each destination in
       every bank, which costs about 1,300 um2 of multiplexers against no
       room left in the final's 58% budget on the frozen outline. The miss
       is listed with its figure, and the specification (Throughput,
       tracker and power) states it.
     - workload_two_half (workload run), on requests taken in turns, which
       fails below the listed rate
   * - T2
     - The bench's own mix, half direct and a quarter each forwarded and to
       home. On 2 of 45 seeds (6 and 29) ``mc_`` idles in one cycle of the
       4,000-cycle window, because the direct flits run out upstream of the
       arbiter. The check that ``mc_`` is busy in every cycle then fails on
       those seeds.
     - moderate
     - The check stays strict on seed 1, and the idle cycles of other seeds
       are listed with the figure of T1 and given in the specification.
     - workload_half and workload_half_turns (workload run)

The reader also found that the aging is needed: without it a head waited up
to 87 cycles behind stalled banks, and with it 21 at most. The interface
(Order and timing) now gives the bound at the pins, which
egress_wait_bound checks.
