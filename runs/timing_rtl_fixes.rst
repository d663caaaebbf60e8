RTL fixes for the placed timing of ecc_channel
==============================================

The partition missed setup at SS after placement by up to 210 ps on the committed sources, with the
functional constraints (5% OCV, 30 ps setup uncertainty, ideal clocks, wires estimated from the placement).
Every failing path was logic depth in the RTL, so we fixed the RTL and left the constraints and the layout
settings alone. Each run synthesized the partition and placed it with 8 threads::

    make place-channel SYNTH_THREADS=8 LAYOUT_THREADS=8

After each run we listed the failing endpoints of the placed database and read the worst path into each
group of registers. The trial placement's -301.6 ps came from older sources. The committed RTL already
registered the coalescer's write-back choice, and its first run here (run 0) gave -210.4 ps.

Causes and fixes
----------------

Configuration inputs
    ``cfg_code_base`` arrives at 300 ps and fed the 26-bit code-half sums of the straight writes and the
    write-back (``u_order.issued_code_addr``, ``u_order.straight_addr``, ``u_egress.wr_addr``,
    ``u_coalescer.next_addr``, -210 to -76 ps). ``cfg_fold_window`` fed the fold-window compare in front of
    the write-back round robin (``u_coalescer.choice_line``, -109 ps). We register ``cfg_code_base``,
    ``cfg_fold_window`` and ``flush`` once at the boundary. They are static or slow, so the extra cycle has
    no effect and no timing exception is needed. ``flush_done`` still takes the raw ``flush`` into its
    last gate, so it falls in the cycle after ``flush`` as before.

Fold window
    The compare of a line's age against the window is made on the next age and kept in one flop per line
    (``line_expired``), so the write-back choice starts from state bits.

Line references
    A P1 claim of a held line reached ``u_coalescer.line_refs`` through the 7-bit add (-18.5 ps). Both
    counts, with and without the claim, are now formed from the register, and the claim only selects.

R2 uncorrectable flag
    The syndrome's XOR tree and the 64-way column decode were both in R2 (-33.0 ps). The read-back and its
    code come from flops, so the syndrome is now formed in front of R1 and R2 keeps only the decode. This
    changes the port of ``ecc_correct_word``, which now takes the syndrome. No stage was added.

Read queue
    ``rd_ready`` reached ``u_order.read_count`` through the candidate load and the count's add (-55.1 ps).
    The count is formed for both cases of the load, and ``rd_ready`` only selects. The head pointer is
    one-hot, which takes the decode off the path from the queue head to ``candidate_addr`` (-21.5 ps). We
    chose this over a register stage at the queue head, because a stage there would lengthen the read round
    trip.

Code-half sum
    After run 1 the sum itself limited (``u_coalescer.next_addr`` -31.5 ps, ``candidate_addr`` -3.6 ps).
    Synthesis maps it to a ripple of full adders, which took 600 ps for 26 bits. ``code_half_address`` in
    the package now adds the two halves separately and forms the upper half for both carries.

Write-back round robin
    The rotation by the pointer, the lowest-one search by an add and the pointer add came after the
    eligibility (-23.5 ps). The round robin now masks the pool with a register of the lines above the last
    one started and takes the lowest line of the masked pool, or of the whole pool when that is empty. The
    choice is the same as before.

Write queue counts
    In run 2 synthesis merged the late ``wr_ready`` back into the queue count's add, and the
    ``straight_valid`` flop was placed far from its logic (-127.8 ps, one endpoint). The queue and credit
    counts are now thermometer codes, so ``wr_ready`` and the P1 decision only choose a shift and each room
    check is one bit. ``straight_valid`` was reduced to one term, since an owed straight write is always
    the offer.

Idle (decided change)
    ``idle`` now stays low while any code line is dirty, so the branch clock runs until the fold window has
    written every line back. The specification's clock and interface sections were updated with it.

Results
-------

Cells and area are those of the placed partition, buffers included and register files excluded.

=====  ===================================================  =========  ==========  ======  ======  ========
Run    Sources                                              WNS (ps)   TNS (ps)    Cells   Flops   Area um2
=====  ===================================================  =========  ==========  ======  ======  ========
0      committed RTL                                        -210.4     -6,085.9    38,871  12,252  7,189.2
1      boundary registers, fold window, line references,    -31.5      -113.8      39,034  12,329  7,237.9
       syndrome in R1, counts, read head pointer
2      split code-half sum, masked round robin              -127.8     -129.8      39,309  12,341  7,250.8
3      thermometer queue counts, ``straight_valid``         +28.3      0           39,128  12,349  7,256.6
4      54 scan chains                                       +32.2      0           39,158  12,349  7,260.6
=====  ===================================================  =========  ==========  ======  ======  ========

The failing endpoints went from 96 in run 0 to 8, 3 and none. The fixes cost 97 flops and 287 placed
cells, and utilization rose from 54.5% to 55.0%. Synthesis judged every run met, within 1 to 5 ps by its
own estimate, so only the placed timing told the runs apart. Hold at FF with ideal clocks stayed between
-6.8 and -9.0 ps on the short scan paths.

Run 4 has 12,349 flops. At 230 flops a chain that needs 54 chains, so ``CHANNEL_SCAN_CHAINS`` is now 54
(53 before), and the flow stitched 54 chains of at most 229 flops. ``SCAN_CHAINS_TOTAL`` at the top follows
from it (458).

Worst paths of run 4::

    u_order.read_count[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  929.52  897.34   32.18 (MET)
    u_order.candidate_addr[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  937.91  903.14   34.77 (MET)
    u_order.credit_fill[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  927.82  892.59   35.23 (MET)
    u_coalescer.next_addr[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.33  890.30   37.03 (MET)
    u_egress.rsp_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)  928.05  883.58   44.47 (MET)

These start at ``rd_ready``, the read queue head, ``wr_ready``, ``choice_line`` and ``rsp_valid``. The
channel inputs arrive at 600 ps, so their paths keep about 300 ps of logic and wire.

Function
--------

The five runs of the partition testbench pass after every change, in the simulator with the RTL and the
register-file models. The workload figure is 0.6175 partial granules per cycle before and after, because
no stage was added to the read path, so the bench's memory latency in ``tb/bench_pkg.sv`` needs no change
for this work. The figure corresponds to an entry occupancy of about 104 cycles, not the 100 of the goal.
The scattered figure stayed at 0.1370 and the full stream went from 0.8894 to 0.8883 granules per cycle.
The equivalence check proves the run 4 netlist equal to the RTL, and the RTL lints clean.

What remains
------------

The margin of 32 ps is before the clock tree, hold repair and routing, none of which were run. The
paths from ``rd_ready`` and ``wr_ready`` are the ones to watch when the tree moves the registers' clock.

The floorplan check fails on the run 4 placement, although the chains are intact. Electrical repair put
``CKINVDCx20`` inverters on the nets from ``scan_in[10]`` and to ``scan_out[0]``. The check follows only
``BUF``, ``HB`` and ``INV`` cells, so it reports chain 0 and chain 10 as broken. A copy of the check that
also follows ``CKINV`` passes with 12,349 flops on 54 chains. Either the repair's list of cells not to use
or the check needs ``CKINV``.

The top testbench fails before and after these changes, with the same assertions at the start of the run
and data mismatches in every test, so it could not check them. Its full-write latency reads 8 cycles in
both. The top's floorplan and synthesis were not rerun for the new chain count.
