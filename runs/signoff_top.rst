Whole sign-off runs of the top
==============================

merge_whole1
------------

The first whole run of ``signoff run signoff/ecc_merge.toml``, on the routed top of commit 7e6bb43 with the
partition of run ``ch_record1``, ended in SIGNOFF FAIL after 37 minutes. Twenty checks passed, among them
slack (setup +34.8 ps, hold +12.4 ps), power (522.8 mW), LVS, routing, equivalence, rtl, coverage, sdc,
exceptions and constrained. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - What it said
     - Cause and fix
   * - gatesim
     - 0 of 12: ``rmw_in_step`` and ``encoder_in_step`` fail at the first edge from random and all-ones starts
     - The partition's reset comes from top registers that start in any state, and its assertions ran before
       any reset had acted. They now wait until ``rst_n`` has been low once (RTL, netlist unchanged).
   * - structure
     - ``reg_wdata[31:26]`` unread
     - No writable register is wider than 26 bits. Listed under ``[[allow]]``.
   * - crossings
     - ``u_core_reset_sync.stage2`` to the register port's ``core_alive`` synchronizer unlisted, and two entries
       that matched nothing
     - Listed as a synchroniser; the shift-mode entry for the raw resets and the ``core_alive`` entry removed.
   * - ir
     - VDD_SW 3.27%, VSS 2.71% (at most 2%), VDD_AO passed
     - Bump grid centred, all non-ground sites over the switched region on VDD_SW (12 bumps, from 9), pads
       taken as 25 um squares, M8 and M9 straps 2.0 um wide.
   * - drc
     - 3,088 ``M4.W.3`` markers at every register file
     - The partition's wider M5 straps took three-cut vias to the M4 pins. Two cuts at most now.
   * - clocks
     - port skew 61.7 ps at ``iso_en[2]`` (at most 50 ps)
     - The isolation flops had been moved up the tree to 30 ps ahead of the mean. They now move only while
       more than 30 ps late.
   * - electrical
     - 21 pins over the 320 ps slew limit at SS, on the ``scan_en`` tree
     - Repair left the ``scan_en`` net unbuffered because case analysis holds it. It now buffers it too.
   * - levels
     - the partition's report predates the RTL change above
     - The partition is run again whole.

Mutants stayed at 23 of 30 (needs 26), as listed in the pending file. Record was open: no row yet.

The figures of this run are in ``runs/runs.csv`` as ``merge_whole1``.

merge_whole2
------------

The second run (commit ac7cc9c) passed structure, crossings, levels, sdc and slack, and failed gatesim (the
tracker's and coalescer's assertions before any reset, guarded the same way afterwards), IR on VDD_SW
(2.41%), DRC (3,200 M4.W.3), clocks (port skew 84.7 ps at ``gen_channel[3].u_transport.rd_idle_q``) and
electrical (two long wires left by the repair after the first route). The fixes were a bump column more over
the switched region, port registers moved to leaf nets near the mean arrival, repair after the route, and
the register files' clock buffers made smaller (the partition's IR).

merge_whole3
------------

The third run (commit 32b7700, ``--record``) gives SIGNOFF FAIL with 26 checks passing::

    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  ir           3 of 3 items passed
    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 3 pins over; worst gen_channel[3].u_transport.data[162]$_DFFE_PP_/D 0.3465 ns (at most 0.32), u_channel_6/scan_en 0.2938 ns (at most 0.2746)
    FAIL  drc          3 of 4 items passed
            fail rule/M4.W.3: 4474 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught

Setup +12.0 ps and hold +12.8 ps, port skew 32.4 ps, IR 1.68% (VDD_AO), 1.95% (VDD_SW) and 1.87% (VSS),
power 523.4 mW, of which 502.4 mW is the eight partitions' own runs.

Every M4.W.3 marker has an M4 polygon 0.096 um tall, the enclosure of the vias
(``via4_5_216_96_1_1``) under the register files' 0.216 um M5 straps. In the partition each of them lands on
a register file's M4 supply pin, which the partition's DRC adds from the LEF, and the partition's runs are
clean with two seeds. At the top the register files stay empty cells in the merged GDS, so the enclosure
stands alone. Two fixes are open: merging the register files' LEF pins into the GDS, or 0.12 um straps
again with another answer to the partition's IR. The slew misses come from the second detailed route,
after the last repair.
