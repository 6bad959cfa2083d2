Gardiner-RSF design review
==========================

The plan was reviewed by reading, against the requirements, for faults that
could be shown with a concrete failing case. The fixes are in the plan and
in "Gardiner-RSF specification". Findings 15 to 19 come from a second
reading of the fixed plan. No requirement was eased.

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

Coverage so far
---------------

Every test that the table names is in the testbench, and all twelve runs
pass in the sign-off command's bench check: workload (with four_streams),
latency, directed, eviction, enables, credits, reset_core, reset_axi,
reset_both, ecc, random and cases. The cases run holds one test for each
counterexample of the protocol models (model_*). The four_streams test
checks that four single-region streams are not held to the rate of a
same-set stall (1.0 requests a cycle) and reach 95% of what their busiest
output allows (1.52 requests a cycle). It does not reach 2.0, because a
stream of requests to one region sends most of them to one destination.

Finding 7's sweeps check the acknowledgement exactly wherever the interface
gives one outcome. Where a lookup waits behind other requests to its bank,
the interface allows either side of the final write, and the sweeps accept
either. The random run keeps acknowledgements out of that window, so only
the directed sweeps cover it.
