Verification runs of the partition and the top
==============================================

Both benches were run on commit f8b8b29 with uncommitted bench changes. The
RTL is unchanged since 09981f2. The bench package and the reference model now
take ``CODE_BASE`` at its reset value of 0x3800000, and the cases were written
again from the model. Every directed case writes granules between 0x0800000 and
0x085FFFF, except the far rounds of ``all_lines_held`` at 0x1D5C200 and
0x329C200, so all of them lie below the code region (0x3800000 to 0x3FFFFFF).
The top's own case moves the region to 0x2000000 and writes below it.

Reset at the top
----------------

``merge_tb +test=resets`` failed before, because the memory models judged the
channel ports one edge too early::

    core reset from cycle 2041
    ERROR: channel 3 cycle 2044: port active in reset: wr_valid 0 rd_valid 1 rsp_ready 1

The partitions' reset passes one more register at the top, so their ports are
low only after the fourth edge that follows the fall of ``rst_n``. The models
now judge them from the fifth edge on, which is the earliest edge the interface
allows. The reset history they read is updated with nonblocking assignments, so
the result no longer depends on which process runs first at an edge.

Read round trip
---------------

We measured the partition's own share of the round trip at its ports with the
workload run of ``channel_tb``. A single read is timed from the request's
handshake to the read's handshake, and a reused tag from its response's
handshake to the next read of that tag.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Cycles
   * - Request taken to data read taken, no code-half read ahead
     - 4
   * - The same behind the code-half read of a new line
     - 5
   * - Response taken to the next read of its tag, lines held
     - 7
   * - The same in the workload stream, for 1,582 of its reads
     - 8

The entry is released at the end of R1, so the partition's share is 7 cycles
and not 5. The memory latency of the bench is now 93 cycles, which gives the
round trip of 100 cycles that the specification assumes. The bench fails if
any of the first three values changes. In a stream of neighbouring granules
the code-half read of each new half delays every read queued behind it, so
nearly every entry takes 101 cycles there.

Figures
-------

"Before" is commit 09981f2 with the bench as committed (memory latency 95).

.. list-table::
   :header-rows: 1

   * - Figure
     - channel_tb before
     - channel_tb now
     - merge_tb before
     - merge_tb now
   * - ``partial_granules_per_cycle``
     - 0.6175
     - 0.6370
     - 0.6160
     - 0.6360
   * - ``partial_granules_per_cycle_latency95``
     -
     - 0.6175
     -
     - 0.6160
   * - ``read_round_trip_cycles``
     -
     - 100
     -
     -
   * - ``scatter_granules_per_cycle``
     - 0.1370
     - 0.1395
     -
     -
   * - ``full_stream_granules_per_cycle``
     - 0.8883
     - 0.8883
     -
     -
   * - ``full_write_latency_cycles``
     -
     -
     - 8
     - 8

The partial-write goal of 0.64 is still not met at either level. At 101 cycles
per entry the stream can reach 64 / 101 = 0.634 in the long run, and the
2,000-cycle window happens to read a little higher. The scatter figure rose
with the shorter memory latency.

Both sign-off runs of ``lock,design,bench`` pass. The four-state simulator
passes every run of both benches with the same figures as the two-state runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``ch_bench``
     - PASS, 8 of 8 bench items
     - 50 s
   * - ``top_bench``
     - PASS, 10 of 10 bench items
     - 2 min 24 s
   * - Partition runs, four-state
     - 5 of 5 pass
     - 1.7 s
   * - Top runs, four-state
     - 6 of 6 pass
     - 4.5 s

Mutants
-------

The mutant check cannot read the committed RTL::

    rtl/ecc_correct_word.sv:22:28: error: unsupported system task '$onehot'

We ran it on a copy outside the checkout in which that line reads
``(syndrome != 8'h00) && ((syndrome & (syndrome - 8'h01)) == 8'h00)``. The
run with no mutant then failed in all five runs, with wrong codes after the
flush. The check simulates the RTL as Yosys writes it back out, and Yosys
writes the variable part-select at ``code_coalescer.sv`` line 467 as a select
with a negative base, which the simulator returns as 0. The write-back strobes
of words 1 to 3 were therefore lost. With that assignment also written as a
loop over the four words in the copy, the outputs of Yosys's reading equal
those of the RTL in every cycle of all five runs. The figures below come from
that copy, so the mutant check of the committed RTL is still open.

.. list-table::
   :header-rows: 1

   * - Round
     - All modules
     - Control logic
     - Verdict
     - Time
   * - Benches as above, without the new tests
     - 25 of 30
     - 17 of 20
     - FAIL
     - 2 min 26 s
   * - With ``fill_after_writeback`` and ``partials_behind_held_writes``
     - 27 of 30
     - 18 of 20
     - PASS
     - 2 min 15 s
   * - With the odd code base and direct code writes in the scatter run
     - 28 of 30
     - 18 of 20
     - PASS
     - 2 min 41 s

The check used about six cores, 13 to 16 minutes of CPU a round.

These tests were added for the survivors of the first round.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test that catches it
   * - 6, ``egress_code_valid`` high while the egress register is empty
     - ``fill_after_writeback``, where a fill of a half follows its accepted
       write-back with nothing else written, so the read is held for good
   * - 20, a write-back that is being read does not hold a fill
     - ``fill_after_writeback``, with the fill requested 0 to 15 cycles
       after the full write
   * - 95, a code-half write in the egress register does not hold a fill
     - ``fill_after_writeback``, second round, with ``wr_ready`` low
   * - 4, bit 21 lost in the carry half of the direct code-half sum
     - ``scatter`` run, with ``CODE_BASE`` 0x2AB5FFF and full writes among
       scattered partial ones

Four mutants survive.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - 11, clock gate of in-flight address 8 always on
     - Entry 8 is used in the hazards and reset runs (at most nine writes in
       flight), but no later write to its granule arrives while it is valid.
       ``partials_behind_held_writes`` was written for it and does not reach
       entry 8, because the write-queue credits keep fewer merged writes in
       flight.
   * - 26, no bypass of a coalescer write to the row under correction
     - Unreachable. An update of the slot being corrected needs a data write
       of the same granule accepted while a later partial write of it is in
       R0, which the read-after-write rule excludes. A fill of that slot takes
       the invalid-slot path instead.
   * - 96, the write-back advances only over clean words
     - Each dirty word is read again after it is cleaned, so only the length
       of a write-back changes. Nothing at the ports is wrong.
   * - 107, in-flight address 1 never loads a full write's address
     - Full writes take the highest free entry, and entry 1 would need 14
       writes in flight.

Coverage
--------

Coverage was run on the committed RTL with the final benches and passes in
58 s (61 s in all).

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
   * - Lines
     - 593 of 593 (100%)
   * - Branches
     - 228 of 228 (100%)

``coverage/uncovered.txt`` is empty. Three points in constant functions, or in
code that constants switch off, are not counted.

Not run
-------

The mutant check of the top was not run. It reads the same
``ecc_correct_word.sv`` and stops in the same way. Coverage of the top, gate
simulation and the goals check were not run either.

Code-half read ahead of the read queue
--------------------------------------

The partial-write rate stayed at 0.6370 with 64 entries and a 100-cycle round
trip. Every code-half read went out of the single read queue ahead of a data
read, and in a stream of neighbouring granules each one delayed every read
queued behind it by a cycle. We now load the code-half read from P1 into a
register of its own, with its address summed from the request and
``cfg_code_base``. It is issued when the read candidate is empty, and the
candidate does not load from the queue while it waits, so the reads still
reach the channel port in the same order. The hold against a write-back or a
code write of the same half moved with it. The read queue now takes at most
one push a cycle, and the coalescer no longer forms a code-half address for
the read path.

The bench's turnaround check now expects the data read behind a code-half read
4 cycles after its request, as without a fill, and the code-half read itself
after 3 cycles. A copy of the order tracker with one more cycle on the
code-half path fails it::

    read turnaround: request to data read 4 cycles, 5 behind a code-half read, 4 to the code-half read
    ERROR: cycle 1164: read turnaround 4, 5, 4 and 7 cycles, expected 4, 4, 3 and 7

The runs below are on commit d16464b with uncommitted changes. "Before" is
d16464b as committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``partial_granules_per_cycle``, ``channel_tb``
     - 0.6370
     - 0.6400
   * - ``partial_granules_per_cycle``, ``merge_tb``
     - 0.6360
     - 0.6400
   * - ``partial_granules_per_cycle_latency95``, ``channel_tb``
     - 0.6175
     - 0.6265
   * - ``partial_granules_per_cycle_latency95``, ``merge_tb``
     - 0.6160
     - 0.6255
   * - ``read_round_trip_cycles``
     - 100
     - 100
   * - Request to data read behind a code-half read
     - 5
     - 4
   * - Request to code-half read
     -
     - 3
   * - Most common response to next read of a tag, workload stream
     - 8 (1,582 reads)
     - 7 (1,567 reads)
   * - ``scatter_granules_per_cycle``
     - 0.1395
     - 0.1395
   * - ``full_stream_granules_per_cycle``
     - 0.8883
     - 0.8883
   * - Synthesis cells, of them flops
     - 36,023, 12,349
     - 35,628, 12,383
   * - Placed setup WNS at SS, TNS
     - +21.5 ps, 0
     - +7.8 ps, 0
   * - Placed hold WNS at SS and FF, ideal clocks
     - -8.8 ps, -10.6 ps
     - -7.4 ps, -9.9 ps
   * - Placed cells
     - 39,008
     - 38,752

The first placement of the change reached -24.7 ps, TNS -178.6 ps, on coalescer
paths from ``response_tag`` to ``correction1_code`` that it does not touch.
That version loaded the code-half read register from every P1 request while it
was empty. Loading it only on the push gave the figures above, so we kept that.
The placement was run in a copy of the checkout with its own build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Partition runs in the four-state simulator
     - 5 of 5 pass
     - 1.6 s
   * - ``ch_func2``: lock, design, bench, mutants, coverage
     - PASS
     - 2 min 56 s
   * - ``top_bench2``: lock, design, bench
     - PASS, 10 of 10 bench items
     - 1 min 40 s
   * - Equivalence of the synthesized netlist with the RTL
     - Equivalent
     - 22 s

Mutants are caught at 28 of 30 and 18 of 20, as before. The survivors are the
same four, renumbered 11, 27, 97 and 107, for the reasons given above. Coverage
is 596 of 596 lines and 229 of 229 branches. The protocol models were not run
again, since the order of reads at the channel port is unchanged. The top was
not synthesized or placed.

Park behind a single write
--------------------------

``merge_tb +test=park`` now ends with a sweep for the second review's case 2.5: with the traffic stopped and
channel 4 idle, one full write to channel 4 is offered 8 to 23 cycles after the park request starts, one
offset per park and wake. The request is taken about 16 cycles after it starts. In the simulator on the
RTL of commit 559d477, writes offered up to 15 cycles after it were answered and found in DRAM once parked,
and later ones were refused; none was answered and lost, and none was left without an answer.

We tried two bad sequencers in a copy of the RTL. Without the wait for the top's registers to drain, the
run still passes, because ``flush_done`` cannot rise until a write that has passed the distributor has
reached the partition (the flush takes three cycles to act there). So the sweep does not show that wait
to be needed; the wait stays because nothing else bounds it. With the wait for ``flush_done`` removed as
well, the run fails at the park with traffic (data and codes of channel 4 differ from the expected image).

Mutants of the top
------------------

The mutant check of the top caught 20 of 30 mutants over all modules and 12 of 20 in control logic, with
26 and 14 needed. The runs below used the committed RTL of 8b73368 with the bench changes
uncommitted. Most survivors sit in partitions 4 to 7 or in top units that ``merge_tb`` reached only
lightly, so we added these checks to its six runs:

* ``latency``: a single-bit error at each of the 256 data bits of every channel, one flipped word per
  granule and strobes that miss that word. The corrected word must reach DRAM and the counters must
  count it. The run then reads registers with ``reg_clk`` 6% slower, so the result words are taken at
  every phase of ``clk``.
* ``conflict``: twenty full writes held at every channel port, each followed by a partial write of its
  granule.
* ``resets``: two more refused accesses in the core reset, a partial write into every code line that
  the traffic used before the reset, and a second core reset that follows a good register answer.
* Every run: the ports of channels 4 to 7 must be all zero from power-up, and from the start of a core
  reset, until ``WAKE_WAIT_CYCLES`` + ``WAKE_RESET_CYCLES`` = 1040 cycles after the reset ends. After a
  wake from the parked state we start the window at the write's acknowledge and end it 200 cycles
  early, because the wake starts a little before the acknowledge.

Each mutant's own command line, rebuilt with the new bench, gave these verdicts for the survivors of the
first draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - 10, clamp 6 bit 271 stuck open
     - The clamp window at power-up, where the partition's data flops are not yet reset
   * - 11, correction flag of bit 49 in word 2 of channel 2
     - The single-bit sweep (``CORR_COUNT_2`` reads 0xFF where 0x100 is expected)
   * - 13, ``core_error`` inverted
     - The drifting ``reg_clk``. With the period at 5.0 ns the result was always taken at the same phase
       of the toggling flop.
   * - 97, tracker of channel 0 always empty
     - The held full writes, which leave wrong data and codes in channel 0
   * - 101, no error answer while the core is in reset
     - The second core reset. In the first one the access before had already ended with an error, and
       the error flag simply kept its value.
   * - 109, partition reset done after one cycle
     - The clamp window after reset, which the shortened wake leaves about 15 cycles early

The six runs take 5.8 s together in the sign-off bench, which passes 10 of 10 items
(``top_bench3``, 2 min 7 s).

The check was run again with that bench (``top_mutants2``, 9 min 18 s, about seven cores) and caught 23 of
30 over all modules and 15 of 20 in control logic.

Since then the branch gate takes the partition's busy from a register, and the partition chains drive
``scan_out``. We ran the check again on 2026-12-20, first with ``merge_tb`` as committed and then with the
checks below, each time with this command::

    signoff run signoff/ecc_merge.toml --only mutants,coverage -j 4 --out build/signoff/ecc_merge.mutants

The RTL was that of 9272337. The later commits up to bbf75c9 change only assertions, which the check
leaves out. The draw over all modules is the one of ``top_mutants2``. In control logic the new branch gate
moved two draws: 105 is now ``!any_dirty`` stuck at 0 in ``flush_done`` of channel 6, which is caught, and
109 is the ingress ``empty`` of channel 2 stuck at 0.

We added these checks:

* ``conflict``, merged writes held. In round r (0 to 3) every channel port holds r + 1 merged writes, and
  then gets a partial write of the last one's granule followed by one of another granule. The read at the
  head of the queue must wait until the held write in in-flight place r has been accepted. Merged writes
  take the lowest free places, so place 2 needs only three of them. The earlier reasoning counted only
  full writes, which take the highest places.
* ``conflict``, responses held back. Both ports stream to all channels for 2,000 cycles with
  ``nocK_rsp_ready`` high in 30% of the cycles, so every response slot fills, and every write must be
  answered within 400 cycles. The interface leaves the order of a port's responses free, but every write
  must still get its response, which rules out one that waits for as long as the traffic goes on. On the
  RTL the oldest answer took 98 cycles, so the limit leaves a factor of four.
* ``conflict``, reads held. Every channel port holds its reads for 300 cycles, with twelve partial writes
  queued behind them.
* ``park``, a clear while draining and while flushing. Writes to channel 4 are held at its port until one
  stays unanswered, so that it waits in the transport register, and ``POWER_STATUS`` must read draining.
  Then one write is taken by channel 4 and held at its port, and ``POWER_STATUS`` must read flushing. In
  both cases a write of 0 must bring back running. The older "park cleared at once" reached neither state,
  and coverage listed both ``if (!park_request)`` arms of the sequencer as missed.
* ``latency``, a counter clear. A write clears ``UNCORR_COUNT_1``, and ``UNCORR_COUNT_6`` must keep its
  value.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - 3, port 1 always answers from its lowest finished slot
     - Responses held back. A write in a high slot of port 1 waited 692 cycles for its answer.
   * - 21, ``upper_busy`` without the transport registers of channels 4 to 7
     - The clear while draining. ``POWER_STATUS`` reads 0x0A (flushing) while the write is still in the
       transport register. The data stay right, as found for the park sweep, but the sequencer leaves its
       drain step too early.
   * - 96, clock enable of in-flight place 2 of channel 5 inverted
     - Merged writes held. The place loads the P1 address in every cycle except the one in which it should
       take the merged write's, so the read goes out early and the data write of 0x0F30082 matches no state
       of its requests.

.. list-table::
   :header-rows: 1

   * - Round
     - All modules
     - Control logic
     - Verdict
     - Time of the check
   * - 8b73368, bench before the first checks
     - 20 of 30
     - 12 of 20
     - FAIL
     -
   * - 8b73368, first checks (``top_mutants2``)
     - 23 of 30
     - 15 of 20
     - FAIL
     - 9 min 18 s
   * - 9272337, bench as committed
     - 23 of 30
     - 15 of 20
     - FAIL
     - 22 min
   * - With merged writes and responses held back
     - 24 of 30
     - 16 of 20
     - FAIL
     - 21 min
   * - With every check above
     - 25 of 30 (26 needed)
     - 16 of 20 (14 needed)
     - FAIL
     - 20 min

The last round reports::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The bar over all modules still fails by one mutant. These survive, and we found no test within the
interface that can tell any of them from the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - 2, slot valid bits of channel 7 not cleared by reset (all modules)
     - Equivalent. Every read of a line's slot valid bits goes through ``line_present``, a fill buffer entry
       or a correction in flight, which the reset clears, and allocating a line clears its bits.
   * - 8, release step of the wake 2 cycles instead of 4 (all modules)
     - The specification orders the last steps of the wake but gives the release no length. The partition
       is out of reset before the clamps open in both cases, so only the cycle in which channels 4 to 7
       start running moves.
   * - 15, read enable of merge macro 2 of channel 3 stuck high (all modules)
     - Extra reads of an idle RAM. Its data is used only in R1, where it always comes from the read in R0.
       The analysis that sets such mutants aside does not finish on the top.
   * - 24, partition reset tail of channel 2 stuck low (all modules)
     - Keeps the branch clock of channel 2 running. Only power changes.
   * - 26, pending fills ignored in the quiet flag of channel 2 (all modules)
     - Equivalent. A fill is requested only for a new partial entry, whose data read returns after the
       fill, so the tracker is never empty while a fill is outstanding. Quiet of channel 2 feeds only its
       idle, since channels 0 to 3 are never flushed.
   * - 99, slot valid bits of channel 6 not reset (control)
     - Equivalent, as 2.
   * - 102, write-back order of channel 4 updated every cycle (control)
     - Changes only which dirty line goes back first. Every line is still written back.
   * - 103, corrected counter never saturates (control)
     - Needs 2^32 corrected granules in one channel, and the counters cannot be loaded.
   * - 109, ingress of channel 2 never empty (control)
     - Holds ``idle`` of channel 2 low, which keeps its branch clock running. Only power changes.

Coverage came from the same runs, and passes in both.

.. list-table::
   :header-rows: 1

   * - Measure
     - Bench as committed
     - With the new checks
   * - Lines
     - 975 of 989 (98.6%)
     - 993 of 1,001 (99.2%)
   * - Branches
     - 404 of 416 (97.1%)
     - 409 of 416 (98.3%)

The line count grew with the assertion changes of the later commits. The held reads reach the
``rd_ready`` stall of the egress, the counter write reaches ``uncorr_clear``, and the park clears reach
both arms of the sequencer. What stays in ``coverage/uncovered.txt``:

* ``default`` of the state case in ``power_sequencer`` and of both state cases in ``reg_port``. Every state
  register is reset and no input leads to an unused code, so these could be excluded with that reason.
* The saturation of ``PARKED_ERRORS`` in ``error_counters``, which needs 2^32 refused writes.
* The straight-write register of ``order_tracker`` (lines 353, 364 and 365). A straight code-half write
  that finds the write slot busy is reachable, and the partition's own bench covers it, but no top test
  fills all 16 code lines first.

The six runs of ``make bench-merge`` pass and take 10.2 s together (park 4.1 s, conflict 2.0 s), against
7.3 s before and the bench's budget of 20 s. With the new bench, ``--only design,bench`` passes 14 of 14
and 10 of 10 items (2 min 22 s), and ``--only gatesim`` passes 12 of 12 items on the synthesized and
routed netlists then in the build folder (4 min 43 s).

The interface now gives the wake's step lengths, the order of code-half write-backs and the behaviour of
the fold ticks over idle periods, each as the RTL behaves (Interface specification, sections Channel port
traffic and Park and wake at the ports). The reasons above for 8, 24, 102 and 109 held only while none of
these was specified. With them, all four can be told from the RTL at the ports, and we added three checks
to ``merge_tb`` (commit 7864fc7):

* Every run, the edge at which the clamps open. After each core reset and each wake the bench counts
  ``clk`` edges from the rise of ``rst_n`` (1047), the fall of ``pwr_sw_idle`` (1045) or a late rise of
  ``pwr_sw_good`` (23). ``chN_rsp_ready`` of channels 4 to 7 must stay low up to that edge and be high
  one edge later. The six runs time 27 wakes (7 from ``rst_n``, 19 from ``pwr_sw_idle`` and 1 from
  ``pwr_sw_good``), and the RTL opens the clamps at exactly the stated edge in each.
* ``park``, flush order. After the last wake of the park sweep, channels 4 to 7 get full writes to lines
  0xD0005, 0xD0002, 0xD0007, 0xD0000, 0xD0003 and 0xD0006 in that order, every second one in both
  halves, with ``FOLD_WINDOW`` at 255 so that nothing leaves before the flush. The flush of the next park
  must offer the nine code halves in place order, second halves last.
* ``throughput``, fold ticks held. With ``FOLD_WINDOW`` at 1, every channel gets one full write in each
  of five rounds, with idle gaps of 256, 261, 266 and 271 cycles, so the gaps end at four different
  phases of the 16-cycle tick. From the second round on, each code-half write must follow its data
  write by the same number of cycles. On the RTL that is 39 cycles in every channel and round.

Each mutant's own command line, on a bench built with the new checks against the mutated netlist of the
draw, gave these verdicts:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - 8, release step of the wake 2 cycles instead of 4
     - The clamp-open edge, in the ``resets`` run: "clamps of channels 4 to 7 open at edge 1045 after the
       end of a core reset, expected edge 1047"
   * - 24, partition reset tail of channel 2 stuck low
     - Fold ticks held. The branch clock of channel 2 keeps running while the channel is idle, so the
       ticks move on through each gap, and the code-half write came 38, 33 and 39 cycles after the data
       in rounds 1, 3 and 4.
   * - 109, ingress of channel 2 never empty
     - Fold ticks held, with the same delays as 24
   * - 102, write-back order of channel 4 updated every cycle
     - Flush order. The round pointer follows the registered choice in every cycle, so the flush starts
       at place 1, and channel 4 sends line 0xD0002 before 0xD0005.

The full check then ran with this command, on commit 7864fc7::

    signoff run signoff/ecc_merge.toml --only mutants -j 4 --out build/signoff/mut1

The RTL is still that of bbf75c9, so the draw has not moved. The check reports::

    pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Both bars pass. The only failed item was the ``ecc_merge:mutants`` row of the pending list, which the
check asks to remove once nothing fails under it. With the row gone, the same command on commit 9c8e5ce
(``mut2``, 14 min 12 s) gives the same counts and the same five survivors, and the check passes 2 of 2
items.

.. list-table::
   :header-rows: 1

   * - Round
     - All modules
     - Control logic
     - Verdict
     - Time of the check
   * - With every check above (``ecc_merge.mutants``)
     - 25 of 30
     - 16 of 20
     - FAIL
     - 20 min
   * - With the clamp-open edge, the flush order and the fold ticks (``mut1``)
     - 27 of 30
     - 18 of 20
     - PASS
     - 13 min 51 s

Five mutants survive, and no test at the ports can tell them from the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - 2, slot valid bits of channel 7 not cleared by reset (all modules)
     - Equivalent. Every read of a line's slot valid bits goes through ``line_present``, a valid fill
       buffer or a correction in flight, all of which the reset clears, and allocating a line clears its
       bits.
   * - 15, read enable of merge macro 2 of channel 3 stuck high (all modules)
     - Extra reads of an idle RAM. Its data is used only in R1, which takes it from the read in R0 of the
       cycle before and never stalls. The analysis that sets such mutants aside does not finish on the
       top.
   * - 26, pending fills ignored in the quiet flag of channel 2 (all modules)
     - Equivalent. A fill is requested only for a new partial entry, whose data read is issued after
       the fill and answered after it, so the tracker is never empty while a fill is outstanding. Quiet
       of channel 2 feeds only its idle, since channels 0 to 3 are never flushed.
   * - 99, slot valid bits of channel 6 not reset (control)
     - Equivalent, as 2
   * - 103, corrected counter never saturates (control)
     - Needs 2^32 corrected granules in one channel, and the counters cannot be loaded.

In the sign-off bench (``bench1``, 96 s) the six runs pass 10 of 10 items and take 5.8 s together, with
park the longest at 1.7 s. Coverage (``cov1``, 171 s) passes with the figures of the last round, 993 of
1,001 lines (99.2%) and 409 of 416 branches (98.3%), and the same points stay uncovered. The gate-level
runs were not repeated with the new bench.
