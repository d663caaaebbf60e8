Protocol models
===============

The partition keeps three things in order: the data writes of one granule, the code update that each data
write makes, and the reads that a partial write needs. The tracker, the coalescer and the order tracker share
that job, so we checked their rules in two small Murphi models before settling their RTL. The message model
works at the level of requests and responses. The pipeline model follows the partition from P1 to the channel
port cycle by cycle, with its tables and with only the stalls and bypasses that the specification states.

Both models live in ``model/murphi`` and are run by ``make model`` outside CI. It needs rumur (the Debian
package of that name) and compiles its C output with ``-O2 -mcx16``. ``make model-faults`` removes one rule
at a time and expects each run to fail, and ``make model-variants`` changes a rule in ways that must still
pass.

Message model
-------------

``messages.m`` contains two granules of one code line, two tracker entries and one coalescer line. The two
granules sit either in one code half or one in each half, and both layouts are start states. The NoC side
offers four writes in all, each a full granule or one of the two byte halves of a granule. Data are version
numbers. A write carries its acceptance number, a byte half holds the number of the last write that covered
it, and a code slot holds the data that it encodes. One core reset can happen at any point.

The partition part holds the entries with their merge data and byte masks, the line with a valid and a dirty
bit per slot, the data write queue (two deep), the code write queue (two deep) for write-backs and direct
code writes, and the wait for ``rd_idle`` after a reset. The one line can be taken by traffic to other lines
whenever it is free, and given back later, which stands in for the other fifteen lines. The channel
controller returns reads in order from a queue of three, and a write reaches memory when it is accepted.

Pipeline model
--------------

``pipeline.m`` has three granules. Two share line tag 0, one in each code half, and the third is in line
tag 1, so with one coalescer line the two tags compete for it as seventeen lines compete for sixteen. The
NoC offers three writes, each full or a partial of the low byte half. Each clock cycle is one Murphi rule
whose inputs are the NoC request, ``wr_ready``, ``rd_ready``, a response from the controller, a write-back
request (fold window or flush), and the choices of the two arbiters. All registers are computed from the
old state, so a macro read in the cycle of a write to the same row returns the old row.

The model contains:

- the P1 request register, two tracker entries and their merge-buffer rows,
- the response register, R0, R1 to R3 and E,
- the write queue Q (two deep) and the egress write and read registers,
- the in-flight write table, which is the set of data writes in R1 to E, Q and the egress register,
- one code line with per-slot valid and dirty bits, the fill holding register with its four word writes, and
  the write-back register,
- the channel controller with an in-order read queue of three, and memory.

The stalls and bypasses are the ones in the specification's hazard list. P1 stalls on an in-flight hit in R0
to E, and a partial that hits in Q or the egress register allocates but holds its data read until that write
is accepted. P1 does not write an entry whose response is in the response register or R0. A fill writes only
invalid slots, and R0 takes the code from the fill holding register while the fill's word writes are not
done. A code update during a write-back sets the slot dirty again. Coalescer reads see a write to the same
slot in the same cycle. When the line is held, a partial stalls at P1 and a full write takes a free line or
writes its slot straight to memory. Both kinds claim their line at P1. E gives R3 priority over a full write
from P1.

Sizes
-----

Both models are cut to the smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - messages
     - pipeline
   * - tracker entries
     - 64
     - 2
     - 2
   * - coalescer lines
     - 16
     - 1, shared with other traffic
     - 1, shared by 2 line tags
   * - granules written
     - any
     - 2
     - 3
   * - write queue
     - 4
     - 2 data and 2 code writes
     - 2
   * - in-flight write table
     - 16
     - the data write queue
     - R1 to E, Q and the egress register
   * - controller read queue
     - not fixed
     - 3
     - 3
   * - NoC writes and core resets per run
     - not fixed
     - 4 and 1
     - 3 and 1

Checks
------

Both models check the same properties where they apply.

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - check
     - kind
     - models
   * - one tracker entry per granule
     - invariant
     - both
   * - no entry for a granule while its merged write is between R1 and E
     - invariant
     - pipeline
   * - memory data equal the accepted writes, in acceptance order, once nothing is pending for the granule
     - invariant
     - both
   * - a valid code slot equals the code of the accepted writes
     - invariant
     - both
   * - memory code equals memory data once no code update is pending
     - invariant
     - both
   * - the correction at R0 has a valid code slot, and it matches the read-back
     - assertion
     - both
   * - writes of one granule reach the channel in acceptance order
     - assertion
     - both
   * - no write is issued while a read of its address is outstanding
     - assertion
     - both
   * - no read and write of one granule are offered in one cycle
     - assertion
     - pipeline
   * - a merged write finds its code line at its code update
     - assertion
     - both
   * - a data response arrives for an entry that waits for it, and a code-half response for an outstanding fill
     - error
     - both
   * - from every state the partition can drain to idle with no dirty line (deadlock)
     - liveness
     - both
   * - each hazard scenario is reached
     - cover
     - both

A granule whose pending write or dirty code is lost by a core reset is undefined until a full write to it is
accepted, and the data checks skip it while it is undefined.

Results
-------

Runs use four threads on the shared build machine. The run time is the verifier's own and includes the
liveness proof, which takes most of it in the pipeline model. Generating and compiling the C adds about 5 s
for the message model and 20 s for the pipeline model.

.. list-table::
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - run time
     - result
   * - messages
     - 202 bits
     - 3,115,852
     - 8,448,118
     - 40 s
     - no error
   * - pipeline
     - 336 bits
     - 425,263
     - 1,338,658
     - 117 s
     - no error

Every cover is reached in both models. Among them are a partial allocated behind a queued write of its
granule, P1 held on a hit whose response is in R0, a fill that skips a slot already updated, the correction
taking its code from the fill register, a code slot written straight to memory because the line is held, and
responses dropped after a reset.

Fault runs
----------

Each fault run clears one rule switch (a Murphi constant) and must fail. All of them do. The first error
below is the one that the single-threaded run reports. The trace length counts rule firings, which are
clock cycles (and the reset) in the pipeline model and messages in the message model. Each counterexample
is a testbench case, described with the others below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 26 6 22 18

   * - model
     - switch
     - rule removed
     - trace
     - first error
     - testbench case
   * - messages
     - ``READ_BEHIND_WRITE``
     - data read waits for a queued write of its granule (review finding 1)
     - 5
     - data write issued while a read of its granule is outstanding
     - ``full_then_partial``
   * - messages
     - ``FILL_INVALID_ONLY``
     - fill writes only invalid slots (review finding 3)
     - 5
     - line code differs from the accepted writes
     - ``fill_after_full_update``
   * - messages
     - ``RESET_DRAIN``
     - responses dropped until ``rd_idle`` after a reset (review finding 8)
     - 4
     - code-half response with no fill outstanding
     - ``reads_outstanding``
   * - pipeline
     - ``INFLIGHT_STALL``
     - in-flight table stall at P1 and read hold (review finding 1)
     - 6
     - read and write of one granule offered in one cycle
     - ``full_then_partial``
   * - pipeline
     - ``RESPONSE_STALL``
     - P1 stall on a hit whose response is in the response register or R0 (review finding 2)
     - 14
     - memory data differ from the accepted writes
     - ``partial_at_response``
   * - pipeline
     - ``SLOT_VALID``
     - valid bit per slot instead of per line (review finding 3)
     - 10
     - correction without a valid code slot
     - ``second_half_partial``
   * - pipeline
     - ``FILL_INVALID_ONLY``
     - fill writes only invalid slots (review finding 3)
     - 14
     - correction code does not match the read-back
     - ``fill_after_full_update``
   * - pipeline
     - ``FILL_BYPASS``
     - R0 takes the code from the fill holding register
     - 8
     - correction without a valid code slot
     - ``fill_then_data``
   * - pipeline
     - ``REDIRTY``
     - a code update during a write-back leaves the slot dirty (the switch clears dirty at acceptance)
     - 8
     - memory code differs from memory data
     - ``update_during_writeback``
   * - pipeline
     - ``FULL_CODE_DIRECT``
     - a full write whose line is absent takes a free line or writes its slot to memory (review finding 4)
     - 13
     - partition cannot drain (deadlock)
     - ``all_lines_held``
   * - pipeline
     - ``RESET_DRAIN``
     - responses dropped until ``rd_idle`` after a reset (review finding 8)
     - 8
     - code-half response with no fill outstanding
     - ``reads_outstanding``

The fault runs use one thread, so that each reports its shortest trace, and take about 10 minutes together.
Their logs are in ``build/model/faults``.

``make model-variants`` runs the models with other switches cleared, and each of these runs must pass.
They use four threads.

.. list-table::
   :header-rows: 1

   * - model
     - switch
     - change
     - states
     - run time
     - result
   * - messages
     - ``LINE_AT_P1``
     - a full write looks its line up when the channel accepts it
     - 3,152,810
     - 39 s
     - no error
   * - pipeline
     - ``LINE_AT_P1``
     - a full write looks its line up when the channel accepts it
     - 447,452
     - 134 s
     - no error
   * - pipeline
     - ``RESPONSE_REGISTER_STALL``
     - P1 stalls only for a response in R0
     - 425,383
     - 124 s
     - no error
   * - pipeline
     - ``CODE_BYPASS``
     - no same-cycle bypass in the coalescer reads
     - 413,108
     - 121 s
     - no error

So two rules of the specification are not needed by the pipeline model. A response in the response register
reads the merge buffer one cycle later in R0 and sees the write that P1 makes now (decision 1). R0 never
reads a slot that a code update writes in the same cycle, because the data read waits for every earlier write
of its granule, and a write-back that misses an update leaves the slot dirty (decision 10). We keep both
rules, since the RTL may not keep that timing exactly.

What the models leave out
-------------------------

The pipeline model stops at three NoC writes because a run with four had explored 4.0 million states after
five minutes and was still going, with the liveness proof to follow. Besides the sizes above, the models
leave out:

- byte granularity (two byte halves per granule), the codec arithmetic, error injection and poison,
- more entries, lines and queue depth than listed above, and the replacement choice among sixteen lines,
- P0 and the skid buffer, so P1 simply holds its request,
- the three code words of a half that hold no modeled slot, except as the time the fill takes,
- ``err_*`` pulses, ``idle``, ``flush_done``, parking and the register port,
- a reset longer than one cycle, and any timing of the write-back trigger (it may start in any cycle),
- in the message model, every stall and bypass, because it has no clock (the pipeline model covers them).

The pipeline model also has no ``rsp_ready`` register. The controller hands over a response only in a cycle
when the response register can take it, which the RTL must provide with a registered ``rsp_ready`` and a
count of free places behind it.

The pipeline model takes a direct code-half write one write earlier than the RTL, straight behind its data
write, where the RTL lets one other write go between them (Decision 14).

Decisions
---------

The specification does not state the following. We had to decide them to write the models, and the RTL must
follow them.

1. P1's merge-buffer write takes effect at the clock edge that ends P1. A read launched in R0 at that same
   edge returns the row as it was before the write, and the coalescer macro behaves alike.
2. A write reaches memory when the channel accepts it. This is the same as the controller's ordering,
   because the partition never issues a write while a read of the same address is outstanding, which both
   models assert.
3. After a core reset a full write may be issued while a read of its granule from before the reset is still
   outstanding at the controller. That read's response is dropped, so the order of the two is free.
4. The controller must accept writes while ``rsp_ready`` is low. Otherwise a full write queue, a held
   response and a held write wait for each other.
5. A full write that hits an entry whose reads are not yet issued still issues them, and the entry is
   released when its data read returns.
6. Every write claims its code line at P1 and keeps it referenced until its code update, which happens when
   the channel accepts the data write. A partial takes its line or allocates a free one, and stalls
   otherwise. A full write takes its line if present, else allocates a free line without a fill, else it
   is marked to write its slot straight to memory. No line is allocated from that P1 cycle until the
   straight code-half write has been accepted.
7. A line is free when no entry or queued write refers to it, no slot is dirty, no write-back is waiting
   for acceptance and no fill is outstanding or in the fill register.
8. A code-half read waits while a code write of the same half (write-back or direct) has not been accepted.
9. A write-back of a half waits while a fill of that half is outstanding, so that no code-half write is
   issued while a read of the same half is outstanding.
10. A write-back clears the dirty bits of its slots when it starts and captures their codes then. A code
    update in that same cycle leaves the slot dirty.
11. The order tracker issues one read per cycle. The code-half read is issued first and is not held by an
    in-flight write, but the data read is.
12. The coalescer write port gives a code update priority over a fill word write. The fill writes its four
    words in ascending order, so a slot in word 3 is written last.
13. A second code-half response waits in R0 while the fill holding register is busy. A second holding
    register would remove the wait.
14. A direct code-half write is offered from the cycle after its data write is accepted, ahead of Q and
    write-backs. The egress write register takes its next offer at the edge that accepts the data write, so
    at most one other write goes between the data write and its direct code-half write. Between Q and a
    write-back either may go first.
15. A write-back start and the R0 correction read share the coalescer read port, and R0 has priority.
16. A code update writes only a line that its write holds referenced, so a line is never replaced in the
    cycle of an update to it. If full writes looked up their line at acceptance instead (``LINE_AT_P1``
    cleared), a partial at P1 would have to stall a line replacement in that cycle, or the update would be
    lost with the line.
17. The R stages stall together behind a full Q. Q takes a new write in a cycle in which its head leaves.
18. After a reset the partition drops responses at the port, samples ``rd_idle`` at the clock edge and issues
    reads from the next cycle.
19. A granule whose accepted write or dirty code is lost by a core reset is undefined until a full write to it
    is accepted. A partial write to it leaves it undefined.

Testbench cases
---------------

Each counterexample and each decision that avoids a failure becomes a directed case of ``channel_tb``,
in ``+test=hazards`` or ``+test=reset``. The source is the review finding or the decision above. The
addresses are written as the models were, with ``cfg_code_base`` taken as 0x3F00000, so the code
halves of line 0x10 (granules 0x100 to 0x10F) are at 0x3F00020 and 0x3F00021. The bench places each case
at granule 0x0800000 plus the granule shown, below the code region, and keeps ``cfg_code_base`` at its
reset value 0x3800000, so every code-half address moves with the rule of the specification. Memory starts with correct
codes. A partial write has ``req_strb`` 0x0000000F unless stated. Unless a case says otherwise, every case
ends with ``flush`` until ``flush_done`` and then checks that every written granule holds the reference
model's result for the writes in acceptance order, that each code half decodes its data clean, and that
``err_corrected`` and ``err_uncorrectable`` never pulsed.

.. list-table::
   :header-rows: 1
   :widths: 16 7 10 37 30

   * - case
     - test
     - source
     - stimulus
     - expected outcome
   * - ``full_then_partial``
     - hazards
     - finding 1
     - Full write A to 0x100, partial B to 0x100 in the next cycle. ``wr_ready`` is low for 20 cycles from
       the first ``wr_valid``.
     - No read of 0x100 is offered before the channel accepts the write of A. The code-half read may go
       earlier. 0x100 ends as A with bytes 0 to 3 from B.
   * - ``partial_across_release``
     - hazards
     - finding 1
     - Partial A to 0x100. Partial B to 0x100 (other data) is sent 0 to 8 cycles after A's data response
       is taken, one run per delay, with ``wr_ready`` low for 20 cycles from that response.
     - B's data read is not offered before the merged write of A is accepted. 0x100 ends with B's bytes 0
       to 3 in every run.
   * - ``partial_at_response``
     - hazards
     - finding 2
     - Partial A to 0x100, then partial B to 0x100 (other data) timed to reach P1 from 3 cycles before to 3
       cycles after A's response is taken, one run per offset.
     - 0x100 ends with B's bytes 0 to 3 in every run.
   * - ``second_half_partial``
     - hazards
     - finding 3
     - Full write to 0x100. After it is accepted, partial to 0x108 (code half 1).
     - A read of 0x3F00021 is offered before the data read of 0x108.
   * - ``fill_after_full_update``
     - hazards
     - finding 3
     - Full write A to 0x100 with ``wr_ready`` low, partial B to 0x100 in the next cycle. The memory answers
       the read of 0x3F00020 at once. ``wr_ready`` rises so that A is accepted 0 to 4 cycles after that
       response is taken, one run per delay.
     - The code of 0x100 decodes A with B's bytes clean, and no error pulses.
   * - ``fill_then_data``
     - hazards
     - decision 12
     - Partial to 0x107 and, in a second run, to 0x100, with the line absent. The memory returns the
       code-half and data responses in consecutive cycles.
     - No error pulses, and the data are merged correctly.
   * - ``update_during_writeback``
     - hazards
     - decision 10
     - ``cfg_fold_window`` 0. Full write A to 0x100, full write B to 0x100 in the next cycle. ``wr_ready``
       is high for single cycles with 1 to 6 cycles between them, one run per spacing, so that in some run
       B's write is accepted after the write-back of A's code has started and before it is accepted.
     - Code half 0x3F00020 is written again after B, and it ends with B's code.
   * - ``all_lines_held``
     - hazards
     - finding 4
     - Partials to 0x100, 0x110, up to 0x1F0 (16 lines), with every response held by the memory. Then a full
       write to 0x200.
     - The full write is accepted without any response being returned. A write to 0x3F00040 with
       ``wr_strb`` 0x0000000F follows it. After the responses are released, all writes complete.
   * - ``straight_then_fill``
     - hazards
     - decisions 6, 8
     - ``cfg_fold_window`` 0. Partials to 0x100 up to 0x1F0 with every response held. The memory returns
       the responses of 0x100, and ``wr_ready`` is low from then on. Then a full write to 0x200 (no line
       free), a partial to 0x201 and a partial to 0x200. ``wr_ready`` rises 20 cycles later.
     - No read of 0x3F00040 is offered before the code write of 0x200 to 0x3F00040 is accepted. No error
       pulses, and the codes of 0x200 and 0x201 decode clean.
   * - ``line_taken_during_update``
     - hazards
     - decision 16
     - Partials to 0x110 up to 0x1F0 (15 lines) with their responses held. Line 0x10 clean after a full
       write and its write-back. Then full write A to 0x100 and partial B to 0x200, with B reaching P1 from 2
       cycles before to 2 cycles after the channel accepts A, one run per offset.
     - After the responses are released and the lines flushed, the code of 0x100 decodes A clean.
   * - ``writeback_waits_for_fill``
     - hazards
     - decision 9
     - ``cfg_fold_window`` 0. Full write to 0x100, then partial to 0x102 (same code half). The memory holds
       the read of 0x3F00020 for 20 cycles.
     - No write of 0x3F00020 is offered while that read is outstanding.
   * - ``two_fills_back_to_back``
     - hazards
     - decision 13
     - Partials to 0x100 and 0x108 in consecutive cycles with the line absent. The memory returns both
       code-half responses in consecutive cycles, then both data responses.
     - No error pulses, and both granules are merged correctly.
   * - ``full_hit_before_read``
     - hazards
     - decision 5
     - Partial A to 0x100 with ``rd_ready`` low, full write B to 0x100 two cycles later, ``rd_ready`` high
       10 cycles later.
     - The data read of 0x100 is still offered. B's write is offered only after that response. 0x100 ends
       as B.
   * - ``response_backpressure``
     - hazards
     - decisions 4, 17
     - Partials to 0x100 up to 0x107 with ``wr_ready`` low for 100 cycles while the memory answers every
       read at once.
     - No response is lost and every granule is correct after ``wr_ready`` rises.
   * - ``reads_outstanding``
     - reset
     - finding 8
     - Partials to 0x100 and 0x110 with every response held. ``rst_n`` low for 4 cycles, partial C to 0x120
       in the first cycle after reset. The memory returns the held responses from 10 cycles after reset,
       with ``rd_idle`` low until the last is taken.
     - The held responses are taken and dropped. No read is offered before ``rd_idle`` has been seen high.
       0x120 ends correct and no error pulses. 0x100 and 0x110 are not checked.
   * - ``write_after_stale_read``
     - reset
     - decision 3
     - Partial to 0x100 with its data read held by the memory. ``rst_n`` low for 4 cycles, full write D to
       0x100 in the first cycle after reset. The memory returns the old response after it accepts D's write.
     - D's write is offered without waiting for ``rd_idle``. The old response is dropped and 0x100 ends as
       D.
