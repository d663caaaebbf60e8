=============
Design review
=============

The plan was reviewed before design work began, by reviewers who had no part
in it and had only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show, each with its failing
case. A second review of the revised plan followed in the same way. Every
finding below held, and the plan was fixed as shown. Bench runs are named
``channel_tb`` (the partition) or ``merge_tb`` (the top) with their ``+test``
argument, and ``make model`` runs the message model and the pipeline model.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - A full write F to granule G waits in the write queue with ``wr_ready``
       low. A partial write P to G misses in the tracker, because F holds no
       entry, and its read overtakes F. P then merges into the data from before
       F, and F's bytes are lost. The same happens when a partial arrives just
       after an entry is released.
     - high
     - An in-flight write table, matched in P1, holds every data write until
       the channel accepts it. A hit in R0 to E stalls P1 until the write
       enters Q. A partial that hits in Q or W allocates but holds its read
       until the write is accepted. Entries are released in R0 only.
     - ``make model`` (pipeline model), ``channel_tb +test=hazards``
   * - 2
     - Partial B hits entry 5 in P1 one cycle before entry 5's response
       reaches R0. R0 reads row 5 before B's write is visible, and B's bytes
       are dropped.
     - high
     - P1 never writes an entry whose response is in the response input
       register or R0. It stalls, and after the release it meets the
       in-flight table.
     - ``channel_tb +test=hazards`` (a partial write at every cycle offset
       around its read response)
   * - 3
     - Code validity was kept per line. A partial write to G8 finds the line
       present, filled only for G0's half, and checks its old data against
       bits that were never filled. A fill that returns after a full write's
       update overwrites the newer code.
     - high
     - A valid and a dirty bit per slot. A code-half read is issued whenever
       the slot is invalid, ahead of the data read. A fill writes only invalid
       slots, a write-back strobes only dirty slots, and responses return in
       order.
     - ``make model`` (both models), ``channel_tb +test=hazards``,
       ``channel_tb +test=ordering``
   * - 4
     - Sixteen partial writes hold all 16 code lines. A full write to a 17th
       line reaches the head of the write queue and waits for a line that
       only the merged writes queued behind it can free.
     - high
     - A full write whose line is not held takes an unreferenced line, or
       writes its slot straight to memory as a strobed code-half write.
       Partial writes allocate their line in P1 and stall there.
     - ``make model`` (pipeline model), ``channel_tb +test=hazards``
   * - 5
     - The rate of 0.64 holds only for neighbouring writes. Partial writes at
       a 4 KiB stride get 16 lines per round trip (0.16 per cycle) and need
       two reads each. A stream of full writes is held to 0.89 per cycle by
       the code-half writes, and the coalescer ports carry 0.96 accesses per
       cycle at 0.64.
     - medium
     - The specification states each figure with its conditions.
     - ``channel_tb +test=workload``, ``channel_tb +test=scatter``,
       ``merge_tb +test=throughput``
   * - 6
     - Port 0 had fixed priority. With both ports streaming to channel 3,
       port 1 never wins, and its writes to other channels wait behind.
     - medium
     - The loser of a conflict wins the next one, and that order also defines
       two same-cycle writes to one granule.
     - ``merge_tb +test=conflict``
   * - 7
     - Parking switched the map from eight channels to four, which moves every
       address. A partial write to 0x800 then merges into the granule that
       held 0x1000, and X and X + 8 GiB fall on one granule.
     - high
     - One fixed map, {addr[33], addr[10:9]}. The upper 8 GiB lives on
       channels 4 to 7 and is removed while they are parked, and writes to it
       get the parked error.
     - ``merge_tb +test=park``
   * - 8
     - With 64 reads outstanding ``rst_n`` is pulsed. A new entry 0 receives
       the old response with tag 0 and writes another granule's data under a
       valid code.
     - high
     - After a core reset each partition drops responses and issues no read
       until the controller has no read left (a fixed count at first,
       replaced as in 2.2). The specification states what a core reset loses.
     - ``channel_tb +test=reset``, ``make model`` (message model),
       ``merge_tb +test=resets``
   * - 9
     - The isolation state sat in scan flops with a synchronous reset. Shift
       toggles ``iso_en`` and spoils the unload of channels 4 to 7, and at
       power-up ``iso_en`` is unknown until the third clock edge, so unknowns
       pass the clamps.
     - high
     - Isolation state in flops that are not scanned and that the raw
       ``rst_n`` sets asynchronously. The clamp enable is ``iso_en``, not
       ``scan_en``. Shift needs VDD_SW up, and clock gates are enabled in
       reset.
     - Four-state isolation simulation from power-up, scan shift simulation
       through every chain of all eight instances
   * - 10
     - About 4,300 hold buffers on the 854 macro inputs and 10 to 24% repair
       growth turn 25,000 synthesized cells into 29,000 to 31,000 placed ones,
       57 to 65% utilization in the first outline.
     - medium
     - The outline is sized at 54% from the first placement's cell area, and
       the macros are clocked slightly early. ``TRACKER_ENTRIES`` is still set
       from the synthesis count.
     - Trial placement record
   * - 11
     - The IR split gave the partition too much. At the 2.5 W/mm2 peak the top
       grid drops about 2.0%, scaled from the kit's figure of about 1.3% at
       1.6 W/mm2, against a share of 1.8%, while a partition's own drop is
       about 0.2%.
     - medium
     - 0.4% for the partition and 2.0% for the top at peak load (3% at 1.25
       times peak). Bumps are modelled as pad footprints, and the M8 and M9
       straps are sized from the measured partition power.
     - ``signoff`` ir at both levels

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 2.1
     - VDD_SW is up and channel 4 offers a write with ``ch4_wr_ready`` high.
       ``rst_n`` falls just before a clock edge. The raw reset sets ``iso_en``
       at once, and the 350 or so clamps close at different times, so the
       controller can take ``wr_valid`` still high with part of the address
       and data already 0, and write an unrelated granule. Zero-delay
       simulation and timing analysis both miss it.
     - high
     - The raw reset sets the isolation flops only while the raw
       ``pwr_sw_good`` pin is low, so case 9 at power-up stays covered
       without waiting for a synchronizer. With VDD_SW up, the synchronized
       reset sets ``iso_en`` at a clock edge and that path is timed to the
       channel ports.
     - ``merge_tb +test=resets``, ``make check-isolation`` (clamped ports
       change only at clock edges with VDD_SW up), sign-off timing of
       ``ecc_merge`` in ``func`` on the clamp enable
   * - 2.2
     - A 16 Gb LPDDR5 all-bank refresh takes about 280 ns. A read with tag 5
       is accepted just before one and a short core reset follows. Its
       response comes after more than 300 cycles, when a new read with tag 5
       is outstanding, so wrong data is written with a valid code. A bench
       memory that keeps to the old 256-cycle bound never shows it.
     - high
     - A ``chN_rd_idle`` input per channel. After a reset the partition drops
       responses and issues no read until it has seen ``rd_idle`` high. No
       latency bound is placed on the controller.
     - ``channel_tb +test=reset`` (responses held past 256 cycles),
       ``make model`` (message model)
   * - 2.3
     - Word 2 of a granule is uncorrectable in DRAM, and software repairs it
       with an aligned 8-byte write. R2 finds the word uncorrectable and R3
       takes all eight bytes from the new data, but the word is poisoned
       anyway. The write is lost, and every later repair fails the same way.
     - high
     - A word is poisoned only if its read-back is uncorrectable and at least
       one of its byte-valid bits is 0. Only such granules are counted as
       uncorrectable.
     - ``channel_tb +test=errors``
   * - 2.4
     - Channels 4 to 7 are parked and the PMIC has begun switching off, with
       ``pwr_sw_good`` still high. A wake request or a core reset sees it high,
       opens the clamps and accepts writes, and the PMIC then removes VDD_SW.
       Answered writes are lost and unknowns pass the clamps.
     - high
     - A wake lowers ``pwr_sw_idle``, waits 1024 cycles and only then waits
       for ``pwr_sw_good``. The PMIC must lower ``pwr_sw_good`` before it
       removes the supply, must cancel a switch-off if ``pwr_sw_idle`` falls
       first, and must answer within 1 us.
     - ``merge_tb +test=park``
   * - 2.5
     - Channel 4 is empty, so ``idle`` is high, and a write sits in its
       transport register as parking starts. The sequencer takes the old
       ``idle`` and isolates. The write is then either answered and destroyed
       by the reset, or stuck behind a clamped ``req_ready`` with no response.
     - high
     - The sequencer first waits until the NoC input registers, distributor
       and transport registers hold nothing for channels 4 to 7. It then
       asserts ``flush`` with the clocks running and waits for
       ``flush_done``, which a partition raises only after it has seen
       ``flush``.
     - ``merge_tb +test=park``
   * - 2.6
     - The isolation flops are clocked during shift and sample sequencer logic
       that holds shift data, so their state is unknown at capture. If the
       parked flop is 1, partitions 4 to 7 get no capture clock and their
       inputs may be forced low. Pattern generation loses capture results in
       half of the partitions.
     - medium
     - A static ``test_mode`` input, high through shift and capture, opens the
       clamps, removes the input forcing and overrides the parked term in the
       branch clock enables. Shift and capture need VDD_SW up.
     - ``make check-test-mode`` (capture and shift with the isolation state
       forced unknown; fails with ``test_mode`` low), and the scan shift
       simulation of the top once its chains are stitched
