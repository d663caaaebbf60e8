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
