Protocol models
===============

The snoop filter's protocol is checked by two Murphi models under
``model/`` before the bank RTL is trusted. ``rsf_messages.m`` follows the
messages between the compute dies, the slice, the home agent and the memory
controller, with the slice deciding each request atomically.
``rsf_pipeline.m`` follows one bank cycle by cycle, with its SRAM set, its
pipeline registers, the in-flight tracker and the eviction engine. Both use
the decision table, the eviction rules, the rules of the die side and the
order rules of the interface specification, and both are sized so that
requests collide in one set.

Message model
-------------

Each die sends its requests through its own ingress FIFO, and the bank
decides the head of one FIFO at a time. A direct request goes to the memory
controller, which keeps the order of requests to one line and completes
each one twice: data to the die, and a completion to the bank that frees
the tracker slot. The two arrive in either order. A home request goes to
the home agent, which serves its queue in any order. Home and the memory
controller reach memory on separate paths, so nothing orders a home write
against a direct read except the slice. Owner forwards go to the die that
holds the region. Back-invalidates and their acknowledgements travel on
their own paths and overtake everything else.

Data values are one bit per copy of a line (memory, each cache, each fill
and each write-back in flight), set when the copy holds the latest value.
A store by the die that holds the line modified clears the bit in every
other copy. Any message that its receiver does not expect in its state
(a fill without a read, an acknowledgement that the engine is not waiting
for, a second back-invalidate) stops the run with an error.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Dies
     - 2
   * - Regions, lines per region
     - 2, 1
   * - Banks, sets, ways
     - 1, 1, 1
   * - Tracker slots
     - 1
   * - Ingress FIFO per die
     - 2
   * - Lines with a request outstanding, per die
     - 1
   * - Saturated count
     - 2

One way is enough to make the two regions evict each other. With two lines
with outstanding requests per die, the run passed 21 million states without
an error and was stopped at the five-minute limit, so the model allows one.

Pipeline model
--------------

One request starts every second cycle. It reads the set in the next cycle,
is corrected one cycle later, decided in the cycle after that, and written
back three cycles after its read. The corrected register takes the
predecessor's decision register when that one is writing in the same cycle
(the same-set bypass). A request starts only while the bank's output queue
has room for it and for every request in flight, and the output queue
drains when the destination has a credit. The tracker is written in the
decision cycle, and the engine checks it in the next one. The engine marks
the set pending, waits until the tracker holds no direct request to the
victim, sends the back-invalidates, and enters the pipeline as an operation
of its own once every die has acknowledged. Victim and pending allocation
are decided against the engine's registers.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Dies
     - 2
   * - Regions
     - 3 (4 for the finding 6 variant)
   * - Banks, sets, ways
     - 1, 1, 2, with a one-bit pseudo-LRU
   * - Tracker slots
     - 1
   * - Output queue
     - 2
   * - Requests outstanding per die
     - 1
   * - Saturated count
     - 2

A run with ingress FIFOs, a separate memory-controller completion, home
completions of releases and back-invalidates in flight passed 27 million
states in five minutes without finishing. The model was cut down as
follows, and the message model covers each of these instead:

* A die's request enters the bank at a start slot of its choosing, without
  an ingress FIFO.
* The memory controller completes a direct request as its flit leaves the
  output queue.
* Home completes a release when the bank decides it.
* A back-invalidate reaches its die, and an acknowledgement reaches the
  engine, at once.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - A modified line has no other copy, and at most one die holds a line
       dirty.
     - invariant
     -
   * - Every cached copy holds the latest value. Every direct read and every
       read that home serves returns it.
     - invariant, checks at the memory read
     -
   * - A direct read never reaches memory while a write-back of its line is
       in an ingress FIFO or at home.
     - check at the memory read
     -
   * - Every die that holds a line is in the presence of its region or of
       the pending allocation.
     - invariant
     - invariant
   * - No region is tracked twice in a set, nor tracked and pending.
     -
     - invariant
   * - The victim keeps its way until the engine's final write, and only
       the engine frees it.
     -
     - invariant, check at every decision
   * - The set's pending flag is set exactly while the engine is busy.
     -
     - invariant
   * - No direct request to the victim is in the tracker once the
       back-invalidates have gone out.
     - invariant
     - invariant
   * - No read and write of the SRAM fall in one cycle, and the output queue
       never overflows.
     -
     - checks at every cycle
   * - Progress.
     - deadlock check (stuttering)
     - every eviction ends (liveness)

Running the models
------------------

``make model`` needs the Debian package ``rumur`` (``apt-get install -y
rumur``) and a C compiler, and stops with a message if either is missing.
It generates each checker into ``build/model/``, compiles it with ``cc -O2
-mcx16``, and runs it with a limit of 300 seconds. The two models with every
fix in place run on 4 threads. A variant with a fix taken out runs on one,
so that it always reports the same counterexample. The base
models take about six minutes, most of it in the C compiler, and the final
revision's add about four minutes for each of its runs without an error. Run it without
``-j``, because a checker can already use 4 threads. It is not part of CI.

Every run writes ``build/model/NAME.log``, and a counterexample is printed
at the end of its log. The summary gives each run's states, rules fired,
seconds and verdict. A run with every fix in place passes when it finds no
error. A run with a fix taken out passes when it stops with the error that
the fix prevents, and a run cut by the time limit fails.

The constant ``REMOVED`` at the top of each model selects the fix to take
out. ``make model`` sets it with ``sed``, so you can also run a single
variant by hand:

.. code-block:: sh

   sed 's/^  REMOVED : NO_FIX_REMOVED;/  REMOVED : FINDING_3;/' \
       model/rsf_messages.m > /tmp/finding_3.m
   rumur --threads 4 --output /tmp/finding_3.c /tmp/finding_3.m
   cc -O2 -mcx16 -o /tmp/finding_3 /tmp/finding_3.c -lpthread
   /tmp/finding_3

Results
-------

The base models are unchanged since commit 5481cc9. ``make model`` was run
again on the models of commit a01752e, and the base runs gave the states,
rules and verdicts below once more. The ``make model`` that checked the
final models with ``CTRL.RESTORE_DIS`` gave the same states, rules and
verdicts for every base run.

.. list-table::
   :header-rows: 1

   * - Run
     - Fix taken out
     - States
     - Rules fired
     - Seconds
     - Verdict
   * - ``rsf_messages``
     - none
     - 2,424,618
     - 12,462,957
     - 38
     - no error
   * - ``rsf_messages-FINDING_1``
     - a write-back through home leaves the count as it is
     - 2,868
     - 5,871
     - 0
     - direct read overtakes a write-back
   * - ``rsf_messages-FINDING_3``
     - a die acknowledges after its write-backs complete
     - 115,665
     - 391,655
     - 4
     - direct read overtakes a write-back
   * - ``rsf_messages-FINDING_4``
     - a miss to a full set never waits for the eviction
     - 1,375
     - 3,040
     - 0
     - deadlock
   * - ``rsf_messages-CASE_1``
     - no request for a line while its write-back is outstanding
     - 4,030
     - 8,787
     - 0
     - direct read overtakes a write-back
   * - ``rsf_messages-CASE_2``
     - a die acknowledges after home completes its clean drops
     - 450,190
     - 1,767,022
     - 17
     - die holds a line outside the presence
   * - ``rsf_messages-CASE_3``
     - a die acknowledges after its reads complete
     - 7,027
     - 16,364
     - 1
     - die holds a line outside the presence
   * - ``rsf_messages-CASE_4``
     - home retries a no-allocate ``READ_UNIQUE``
     - 2,738
     - 5,611
     - 0
     - die holds a line outside the presence
   * - ``rsf_pipeline``
     - none
     - 1,831,735
     - 6,520,045
     - 58
     - no error, liveness proved
   * - ``rsf_pipeline-FINDING_2``
     - a region under eviction is never freed by its count
     - 1,274
     - 2,152
     - 0
     - victim way freed by a lookup
   * - ``rsf_pipeline-FINDING_6``
     - a miss that finds the engine busy goes to home
     - 21,308
     - 43,863
     - 1
     - die holds a line outside the presence
   * - ``rsf_pipeline-FINDING_7``
     - the final write goes through the pipeline
     - 1,691
     - 2,955
     - 0
     - pending flag set while the engine is idle
   * - ``rsf_pipeline-NO_BYPASS``
     - the same-set bypass
     - 44
     - 74
     - 0
     - die holds a line outside the presence

Findings 5 and 8 to 14 of the design review concern credits under load,
resets, ECC, the floorplan and throughput, which these models do not
contain. The bypass run is the model's own check that the bypass is needed
for correctness as well as for throughput. Each counterexample is written
as a directed test in ``tests/cases/model_*.txt``, which gives the requests
and acknowledgements at the slice's pins and the outcome that you must see
with the fix in place.

Final revision
--------------

The final revision's victim buffer is checked by two models of its own,
``rsf_messages_final.m`` and ``rsf_pipeline_final.m``, which ``make model``
runs after the base's. The base models stay as they are. Both final models
take ``CTRL.RESTORE_DIS`` as an input in every run (see Restores disabled),
and the figures below are from ``make model`` on those models.

Final message model
~~~~~~~~~~~~~~~~~~~

``rsf_messages_final.m`` keeps the dies, ingress FIFOs, home agent, memory
controller and owner forwards of the base message model, and replaces the
eviction engine with a victim buffer of two slots. A read that misses a full
set, or restores an entry into a full set, moves the set's pseudo-LRU victim
into the lowest slot that was free before the decision, and the victim's
presence becomes the slot's unacknowledged mask. A slot launches once no
tracker slot holds a direct request to its region, and it then sends one
back-invalidate, tagged with its slot number, to each die of the mask. An
acknowledgement clears its die in the slot that its tag names. A launched
slot whose mask is empty is freed by a step of its own, so a read can still
restore it before that.

A read that matches a slot in the compare restores the entry with the
unacknowledged dies plus the requester as presence, and is routed by the
hit rules on that presence. The restore cancels an eviction that has not
launched, and otherwise takes the slot out of the compare. A write-back or
clean drop that matches a slot goes to home and changes nothing. A buffer
hit to a full set with both slots busy goes to home no-allocate. A die keeps
one back-invalidate state for each slot tag, so a region can have two open
back-invalidates from two slots. A back-invalidate whose tag is still open at
its die, or an acknowledgement that its slot does not expect, is an error.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Dies
     - 2
   * - Regions, lines per region
     - 2, 1
   * - Banks, sets, ways
     - 1, 1, 1
   * - Victim slots
     - 2
   * - Tracker slots
     - 1
   * - Ingress FIFO per die
     - 2
   * - Lines with a request outstanding, per die
     - 1
   * - Saturated count
     - 2 (1 for ``FINDING_18_SAFETY``)

The first full model passed 23 million states in 400 seconds without
finishing, so it was cut down as follows:

* A back-invalidate reaches its die when the slot launches, and a shared
  copy is dropped then. Acknowledgements keep their own path.
* The memory controller frees the tracker slot as it serves the request.
* A restored entry takes the saturated count, so it is never freed by its
  count. The count rules are checked by the base message model.
* Rumur's liveness proof was slower than the exploration. Progress is
  checked instead by the stuttering deadlock check and an invariant: a
  launched slot waits only for dies that hold its back-invalidate or have
  an acknowledgement on the way.

As in the base model, these are left out: owner and state, poison and ECC,
``CTRL.FILTER_VALID`` and the enables, resets, the order and rate of
back-invalidates, and the matrix, the free operation's snapshot and the
cycle timing, which the pipeline model holds. The model checks ownership
(counting the slots' unacknowledged masks), the data invariants and checks
of the base model, a region in at most one way or compare slot, and that no
direct request is allocated to a region whose slot is waiting. The
``_SAFETY`` runs take a fix out with its own check turned off.

.. list-table::
   :header-rows: 1

   * - Run
     - Fix taken out
     - States
     - Rules fired
     - Seconds
     - Verdict
   * - ``rsf_messages_final``
     - none
     - 11,874,772
     - 63,817,975
     - 201
     - no error
   * - ``FINDING_15``
     - only reads restore
     - 397
     - 681
     - 0
     - eviction started by a clean drop
   * - ``FINDING_16``
     - a restore before launch cancels
     - 1,513
     - 2,948
     - 1
     - direct request to a waiting slot's region
   * - ``FINDING_18``
     - restored presence is the unacknowledged dies plus the requester
     - 3,203
     - 6,580
     - 0
     - restored presence holds an acknowledged die
   * - ``FINDING_22``
     - a slot tag on ``binv_`` and ``binv_cpl_``
     - 247,659
     - 767,525
     - 10
     - a die holds a line outside the presence
   * - ``DRAIN``
     - launch after the direct requests drain
     - 52
     - 76
     - 0
     - launch with a direct request in flight
   * - ``FINDING_L1``
     - ``RESTORE_DIS`` sets the no-allocate bit of a buffer hit
     - 1,778
     - 3,465
     - 0
     - a die holds a line outside the presence
   * - ``FINDING_15_SAFETY``
     - as ``FINDING_15``, rule check off
     - 12,015,357
     - 64,507,716
     - 209
     - no error
   * - ``FINDING_18_SAFETY``
     - as ``FINDING_18``, rule check off
     - 13,402,019
     - 69,512,192
     - 233
     - no error, a loss of performance only
   * - ``DRAIN_SAFETY``
     - as ``DRAIN``, rule check off
     - 11,929,154
     - 64,097,404
     - 208
     - no error

Die rule 1 already holds an acknowledgement until the die's own direct
requests have completed. The drain check is therefore needed only for the
order that the specification states, in which every direct request to the
victim completes at memory before any back-invalidate. Each counterexample
is a directed test in ``tests/cases/model_final_*.txt``.

Final pipeline model
~~~~~~~~~~~~~~~~~~~~

``rsf_pipeline_final.m`` follows one bank of the final revision cycle by
cycle. It keeps the set, pipeline, same-set bypass, output queue, tracker and
die side of the base pipeline model, and replaces the eviction engine by the
victim buffer. The buffer compare is registered in the corrected stage, and
the model checks at every decision that the registered hit equals the slots'
state at that point. A victim enters the lowest free slot at the decision.
The entry compare writes the slot's matrix row in the next cycle, and the
slot launches from the cycle after that once its row is zero. A restore
decided in the launch cycle cancels the slot instead. Each ``mc_cpl_``
clears its column in every row. An acknowledgement clears its die in the
slot's unacked mask, and a launched slot with an empty mask is collected. A
free operation is armed when a slot is collected, takes the collected slots
as its snapshot, enters the pipeline at a start slot and frees them at its
decision. One request may start ahead of an armed free operation, which
stands for a request that was queued when it was armed. Reads restore as the
decision table gives, with a cancel before the launch and the ``restored``
flag after it. A buffer hit to a full set with no free slot goes to home
without allocating, and a release that hits the buffer goes to home and
changes nothing.

Two slots are enough for a region that is restored after its launch and
chosen as the victim again while its first slot is still busy. A die then
has back-invalidates of one region open from both slots, and acknowledges
each one separately.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Dies, regions
     - 2, 3
   * - Banks, sets, ways
     - 1, 1, 2, with a one-bit pseudo-LRU
   * - Tracker slots, victim slots
     - 1, 2 (a 2 by 1 matrix)
   * - Output queue, requests outstanding per die
     - 2, 1
   * - Saturated count
     - 2 (1 in the liveness run)
   * - Requests ahead of an armed free operation
     - up to 1 (none in the liveness run)

The model makes the four cuts of the base pipeline model, and these as well:

* Every back-invalidate of a slot goes out in its launch cycle, and a die
  drops a clean line as it acknowledges.
* A second free operation is armed only after the first has been decided.
  The interface allows this as soon as the first has started.
* Poison, ECC, ``CTRL.FILTER_VALID``, the enables, resets, owner and state
  are left out.
* The liveness proof did not finish within five minutes at the full size, so
  that run checks safety and deadlock only. A second run proves that every
  eviction ends, with a saturated count of 1 and no request ahead of the free
  operation.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Every die that holds a line is in its region's presence or in the
       unacked mask of a busy slot of that region.
     - invariant
   * - A region is in at most one way or one slot that is not restored.
     - invariant
   * - No slot launches while a tracker slot holds a direct request to its
       region.
     - check at every launch
   * - No direct request to the region of a launched slot that is not
       restored.
     - invariant
   * - A collected slot has every acknowledgement, and the free operation
       frees only collected slots.
     - invariant, check at the decision
   * - Only a read moves a region into the buffer.
     - check at every entry
   * - A die that restores a region alone goes direct when the tracker has
       room.
     - check at every restore
   * - The registered buffer hit equals the slots at the decision.
     - check at every decision
   * - Every eviction ends.
     - deadlock check (stuttering), liveness in the cut-down run

.. list-table::
   :header-rows: 1

   * - Run
     - Fix taken out
     - States
     - Rules fired
     - Seconds
     - Verdict
   * - ``rsf_pipeline_final``
     - none
     - 23,125,188
     - 89,765,874
     - 248
     - no error
   * - ``rsf_pipeline_final_progress``
     - none (cut down)
     - 4,925,875
     - 20,115,474
     - 194
     - no error, liveness proved
   * - ``rsf_pipeline_final-FINDING_15``
     - only reads restore
     - 1,253
     - 2,080
     - 0
     - a release moves a region into the buffer
   * - ``rsf_pipeline_final-FINDING_16``
     - a restore before the launch cancels the slot
     - 14,214
     - 25,641
     - 0
     - a slot launches while the tracker holds a direct request
   * - ``rsf_pipeline_final-FINDING_17``
     - the entry compare writes the matrix row
     - 804,077
     - 2,001,860
     - 23
     - a slot launches while the tracker holds a direct request
   * - ``rsf_pipeline_final-FINDING_18``
     - the restored presence is the unacked dies and the requester
     - 2,657
     - 4,349
     - 0
     - a die that restores a region alone goes to home
   * - ``rsf_pipeline_final-FINDING_20``
     - a buffer hit with every slot busy goes to home
     - 29,585
     - 55,612
     - 0
     - deadlock
   * - ``rsf_pipeline_final-FINDING_21``
     - a restored slot leaves the compare
     - 39,016
     - 73,731
     - 1
     - a region in two ways
   * - ``rsf_pipeline_final-FINDING_L1``
     - ``RESTORE_DIS`` sets the no-allocate bit of a buffer hit
     - 1,031
     - 1,751
     - 0
     - a die holds a line outside its region's presence

Without the cancel, a restore leaves its slot waiting with a row that was
already written as zero at entry, so the slot launches while the restorer's
direct read is in the tracker. Without the rule of finding 18 nothing becomes
unsafe, because the old presence is a superset, so the rule is checked as a
performance property. A buffer hit that waits holds the pipeline, and a slot
is freed only by a free operation through that pipeline, so the bank stops.

Note that "a free slot" in the decision table means a slot that is free
before the decision. A read that hits a waiting slot in a full set, with
every other slot busy, goes to home without allocating and leaves that slot
to launch. A release that hits the buffer leaves the slot's count as it is,
so a restored count can be higher than the lines held, which only keeps the
region tracked longer. Each counterexample is written as a directed test in
``tests/cases/model_final_*.txt``.

Restores disabled
~~~~~~~~~~~~~~~~~

The final revision has ``CTRL.RESTORE_DIS``, and both final models take it
as an input that may change between any two steps. A read that hits the
buffer while the bit is set goes to home with the no-allocate bit set and
changes nothing, in each of the three buffer-hit rows, as the RTL gates
``restore`` and ``no_allocate``. Every other decision ignores the bit. The
variant ``FINDING_L1`` gates ``restore`` alone, so the read keeps the
final's no-allocate term, which is set only in a full set with every slot
busy.

The models were built with these choices:

* Only a read that hits the buffer reads the bit, so the models offer the
  set value only for such a decision, and other states are not counted
  twice. In the message model the decision is a rule of its own, and the
  bit is a parameter of that rule. In the pipeline model the decision is
  made inside each of the 19 clock rules, and doubling them cost about 10%
  more time than a bit in the state. There the bit is a state variable that
  a rule of its own sets while a read that hits the buffer is in the
  decision stage, and every cycle clears it. Both give every decision a
  free value.
* The RTL holds the bit in the core register and then in each bank's copy,
  one cycle later. A free input delayed by one cycle is still a free
  input, so neither register, nor the AXI4-Lite write, is modelled. The
  models allow a change before every decision, far more often than the
  register port allows, which covers every sequence that software can
  make. The cycle from which a write applies is derived from the RTL in
  the specification and checked by the testbench, not by the models.
* A no-allocate fill is used once. In the message model home answers a
  no-allocate ``READ_UNIQUE`` with a retry, as for a full set with every
  slot busy.
* The variant ``FINDING_20`` of the pipeline model keeps the bit at its
  reset value, clear. Setting the bit would release the read that the
  variant holds and hide the deadlock that it must show.

No size was cut for the input. The pipeline model grew from 21,863,564 to
23,125,188 states and runs in 248 seconds, and the message model from
11,763,850 to 11,874,772 states in 201 seconds, both within the limit of
300 seconds on 4 threads.

The models leave out the register itself, its reset and read-back, the
write's timing against a read's compare and decision, resets,
``CTRL.FILTER_VALID`` and the enables (held at 1), and poison. With the bit
free, every property of the final models holds as before: ownership, one
copy of a region in the set or the compare, the drain before a launch, the
data invariants and order checks of the message model, and progress.
Progress matters here because a read that hits the buffer with the bit set
cancels nothing, so its slot must still launch, collect and be freed.

Without the no-allocate term both models fail in the row with a free slot.
A read of a region in slot 0, in a full set with slot 1 free, goes to home
without the bit, the requester caches the fill, and the slot has only the
old holders in its unacknowledged mask, so the requester holds a line of a
region in whose presence it is not. In the pipeline model the read is also
decided in the launch cycle of slot 0, so it shows that the slot launches
when the bit is set. The counterexample is the directed test
``tests/cases/model_a1_restore_only.txt``. A run stops at its first error,
so the row with a free way, which fails for the same reason, is left to the
testbench (``a1_restore_dis_row_free_way``).

Modelling decisions
-------------------

These choices fill gaps in the interface specification or keep the models
small. Each was needed for the models to run.

* Home is an ideal agent. It serves a read by snooping every die at once
  (a modified or owned copy is written to memory, and every other copy is
  invalidated for a unique read or made shared for a shared read), but only
  while no write-back of the line is in an ingress FIFO, at the memory
  controller or at home, no fill of the line is on its way to a die, and no
  direct request of the line is queued at the memory controller. This
  stands for a die that answers a snoop of a line only after its own
  requests for that line have completed.
* A die that receives an owner forward waits until its own request for that
  line has completed. It then serves a shared read from its copy (a
  modified copy becomes owned and stays dirty), hands a unique read its
  copy and invalidates its own, and passes the read on to home when it no
  longer holds the line.
* A read that the table sends direct but that finds the tracker full goes
  to home without the no-allocate bit and changes the filter as the table
  says.
* A die drops a shared line silently only while a back-invalidate of its
  region is open. Otherwise it sends ``CLEAN_DROP``.
* A unique fill that arrives while a back-invalidate is open is kept until
  the die has written it back, and the acknowledgement waits for that.
* A count of 2 stands for the saturated count of 127.
* The owner and state fields of an entry do not change any decision and are
  left out. So are poison and ECC, ``CTRL.FILTER_VALID`` and the enables
  (all held at 1), resets, several banks and sets, and the order of
  back-invalidates between dies. ``CTRL.RESTORE_DIS`` is an input of the
  final models only. The final revision's victim buffer has
  models of its own.
* Idle fields are undefined in both models, and dies and regions are
  scalarsets, so that symmetric states are counted once.

Gaps in the interface specification
-----------------------------------

The models pass with the specification's rules only under the first two
decisions above, which the specification does not state.

A snoop of a line with a write-back outstanding must wait. A write-back
passes through the slice before it reaches home or memory, so home can
serve another die's read of the line first. With the write-back and
direct-request conditions taken out of the home agent's wait (a change of
``HomeQuiet`` by hand, which ``make model`` does not run), the message
model returns a stale value. Die 1 takes line L of a pending allocation
unique through home, stores and writes it back, and home then serves die
0's read of L from memory while the write-back is still in die 1's ingress
FIFO. The rules of the die side
need a fifth rule, that a die answers a snoop or an owner forward of a line
only after its own write-back of that line has completed.

The specification does not say what a die does with an owner forward of a
line that it does not hold, which is the usual case for a region with
several lines. The model's die passes it on to home once its own request
for the line has completed.
