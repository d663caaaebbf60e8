===================
Release 1.0 note
===================

Release 1.0 is the first release of ``ecc_merge``, the inline-ECC write merge
engine for eight LPDDR5X channels, in ASAP7 at 1.0 GHz. It is commit e081a94.
We built it with ``make signoff`` on a fresh clone of that commit and then gave
both levels the sign-off command's release bars in the same clone. The record
of that run (``release_e081a94``) is in the run records, under Release run of
e081a94, and every figure below comes from it.

Contents
========

* The RTL of the block and of its channel partition ``ecc_channel``, frozen at
  commit bbf75c9 and unchanged since.
* The constraints of both levels in every mode (``func`` and ``shift`` for the
  partition, ``func``, ``func_sw_off`` and ``shift`` for the top) and the UPF.
* The layout flow of both levels, from synthesis to a merged GDS, with the
  partition placed eight times and channels 4 to 7 on VDD_SW.
* The testbenches, the reference model, the own checks of the routed chip and
  the bad inputs that each of them must fail on.
* The hand-off views that ``make handoff`` builds (GDS, LEF, Liberty at SS, TT
  and FF, netlists with and without supply pins, SPEF, SDC by mode, UPF,
  databases and scan chain tables, with a manifest), and the integration notes
  that describe them.

Results
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Sign-off, partition ``ecc_channel``
     - SIGNOFF PASS, 28 checks
   * - Sign-off, top ``ecc_merge``
     - SIGNOFF PASS, 29 checks
   * - Release bars, both levels
     - SIGNOFF PASS with the release bars, the partition on 29 checks and the
       top on 30, the record among them
   * - Own checks of the routed chip
     - all pass, and each fails on its bad input
   * - Setup and hold, partition
     - +25.1 ps at SS, +2.0 ps at FF
   * - Setup and hold, top (partitions by their views)
     - +24.0 ps at SS, +12.4 ps at FF
   * - Flat timing, func
     - +17.8 ps setup at SS, +10.0 ps hold at FF
   * - Worst slew, top
     - 261.4 ps against 320 ps
   * - Static IR at peak load
     - partition 0.251% VDD, 0.263% VSS; top 1.67% VDD_AO, 1.95% VDD_SW,
       1.86% VSS
   * - Power at peak load (estimate)
     - 62.7 mW a partition, 521.4 mW the block
   * - Idle standard-cell power
     - 10.48% of full load
   * - Die
     - partition 14,928 um2, top 164,780 um2

Known limitations
=================

* The kit's register files have typical timing views and no power data. Every
  path through a register file is timed on the typical view with 10% derates,
  and each register file counts its Liberty power plus 2 mW at full activity.
  The timing and power figures that involve them are estimates.
* The register files have no layout, so the GDS carries them as empty cells.
  DRC and LVS see their pins only through the LEF.
* The kit's extraction rules hold one corner, so the three SPEF files of each
  level are the same extraction.
* The kit has no antenna rules, so antennas were not checked. DRC ran on 337 of
  the top's 1,682 windows and 36 of the partition's 175, and markers in rules
  that the kit's own blocks also break were not judged.
* Power with channels 4 to 7 parked has not been measured, and no flow step
  reads the UPF.
* At the clock tree stage, five partitions stayed outside the window of 5 to
  15 ps ahead of the top's flops at FF that the partition's hold budgets
  assume (from 1.0 ps ahead to 8.1 ps behind). The flat hold check of the
  routed chip passes with +30.3 ps on the paths through the partitions' pins,
  and that check is the proof of the budgets in this release.
* Sign-off's list of output paths reads up to 47 ps more setup slack on the
  clamped channel outputs than a timing session of the same constraints, and
  the integration notes give the lower figure.
