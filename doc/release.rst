=============
Release notes
=============

Release 1.2
===========

Release 1.2 of ``ecc_merge`` mends two functional faults of release 1.1 at
the top's ports. It is commit c50a599. The RTL changes in commit 94198eb, the
only change since the RTL freeze, and the top's setup margin changes in
c50a599. The outline, pin sides, channel widths, die areas, port budgets,
uncertainties and derates are those of 1.1, and so is the partition's layout,
byte for byte. It was built with ``make signoff`` on a fresh clone of that
commit, and both levels were then given the sign-off command's release bars
in the same clone. The run is called ``release_c50a599``, its record is in
the run records (Park and register-port mends, Release run of c50a599), and
every figure below comes from it unless it names another run.

What changed in 1.2
-------------------

* A park request written during a wake now acts as soon as the wake has
  finished: the sequencer goes from its last wake step straight to draining,
  so every write to channels 4 to 7 accepted after ``reg_ack`` of the request
  is refused. In 1.1 the channels ran for one cycle between the wake and the
  park, and the writes that left the NoC input registers in that cycle were
  served.
* A register access that meets a core reset is answered with an error only if
  nothing it did outlasts the reset. The register port answers an access by
  itself only from the third ``reg_clk`` cycle after handing it to the core,
  when the reset that it sees must end after the request reached the core, and
  the core refuses a request that is already high when it leaves reset. In 1.1 a write
  handed over just after a short reset took effect and was answered with
  ``reg_error`` = 1.
* ``idle_request`` is decoded from the sequencer's state, which keeps the
  partitions' ``flush_done`` out of its cone (same function).
* The top repairs setup to 25 ps beyond the uncertainty (10 ps in 1.1), and
  its power recovery keeps 27 ps. The router's extraction reads the top's long
  wires about a tenth lighter than sign-off's, and sign-off read a scan input
  26 ps worse than the flow with the margin of 1.1.
* ``merge_tb`` tests both faults: a park requested during a wake with writes
  offered around the clamps' opening and waiting in an input register, and
  register accesses swept against core resets of 4, 7 and 100 cycles.
* The interface specification, the plan and the protocol models were
  corrected where they said something at the ports that the block does not
  do, or left it open.

Results of 1.2
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Sign-off, partition and top
     - SIGNOFF PASS, 28 and 29 checks
     - SIGNOFF PASS, 28 and 29 checks
   * - Release bars, partition and top
     - SIGNOFF PASS, 29 and 30 checks
     - SIGNOFF PASS, 29 and 30 checks
   * - Own checks of the routed chip
     - all pass, each fails on its bad input
     - all pass, each fails on its bad input
   * - Hold buffers, partition and top
     - 1,229 and 3,525
     - 1,229 and 4,898
   * - Routed cells, partition and top
     - 41,769 and 39,558
     - 41,769 and 41,882
   * - Standard-cell area, partition and top
     - 7,618 and 5,143 um2
     - 7,618 and 5,350 um2
   * - Leakage at TT, partition and top's own cells
     - 0.810 and 0.0488 mW
     - 0.810 and 0.0618 mW
   * - Power at peak load (estimate), partition and block
     - 62.1 and 514.5 mW
     - 62.1 and 515.5 mW
   * - Idle standard-cell power
     - 9.98% of full load (9.64 of 96.56 mW)
     - 9.71% of full load (9.47 of 97.55 mW)
   * - Setup and hold, top (partitions by their views)
     - +4.6 ps at SS, +7.9 ps at FF
     - +7.3 ps at SS, +9.7 ps at FF
   * - Flat timing, func
     - +0.6 ps setup at SS, +8.3 ps hold at FF
     - +10.3 ps setup at SS, +8.3 ps hold at FF
   * - Worst slew, top
     - 203.5 ps
     - 211.5 ps
   * - Clock slew at register pins, top
     - 43.1 ps at TT
     - 47.8 ps at TT

Known limitations of 1.2
------------------------

* The top's own leakage (0.0618 mW) is 0.0002 mW above 1.0's, and its hold
  cells rose from 3,525 to 4,898 and its SLVT share from 5.8% to 10.1%. The
  larger setup repair speeds up more paths, and the power recovery, which would give the slack back, ended under
  its margin and was taken back whole, as in 1.1.
* The router's extraction still reads long wires light. Sign-off reads the
  top's worst path 15 ps worse than the flow's final stage (+22.2 ps), and the
  partition's final stage keeps the 10 ps margin, covered by its +13.9 ps in
  sign-off.
* The register port may answer with an error an access that starts less than
  four ``reg_clk`` cycles after ``rst_n`` rises, while its view of the core
  still shows the reset (interface specification, section Resets, row
  ``rst_n`` alone).
* The limitations of 1.1 below still hold, except the top's setup slack.

Release 1.1
===========

Release 1.1 of ``ecc_merge`` recovers the area and power that release 1.0
spent on hold padding. It is commit 752e5e9. The RTL (commit bbf75c9), the
testbenches, the outline, the pin sides, the channel widths and the die areas
are those of 1.0, and so are the port budgets, the uncertainties and the
derates. It was built with ``make signoff`` on a fresh clone of that commit,
and both levels were then given the sign-off command's release bars in the
same clone. The run is called ``release_752e5e9``, its record is in the run
records (Hold recovery for release 1.1, Release run of 752e5e9), and every
figure below comes from it unless it names another run.

Earlier release runs of 1.1: that of commit d1bb329 (``release_d1bb329``)
passed sign-off at both levels but left the top's own leakage and the idle
share of standard-cell power worse than in 1.0. Commit 8ee64cb added the top's
power recovery and was released as 1.1 with the idle share, 10.75% against
10.48%, as a listed miss (``release_8ee64cb``). Commit 6a0cedf put ``BUFx4`` on
every leaf of the top's clock tree; its release run passed sign-off at both
levels but failed flat timing by 11.3 ps (``release_6a0cedf``). Commit fce778b
sizes the leaves by load and keeps those of the registers that drive output
ports; it was released as 1.1 (``release_fce778b``) with two partitions
0.2 and 0.9 ps outside their clock window at the tree stage. Commit 752e5e9
sets the partition clock branch to the window's middle by construction and
mends three faults that its trials showed. The partition is the same layout
in all of these runs.

What changed in 1.1
-------------------

* Hold repair pads with the kit's delay cells ``HB1xp67`` to ``HB4xp67`` in
  RVT, which no other repair may choose, and it pads only the ends that miss
  the margin.
* The hold margins come from a measurement of sign-off's extraction against
  the flow's: 7 ps at the partition and 11 ps at the top, against 10 ps at
  both in 1.0.
* The layout sessions count the port budgets from the register nearest the
  mean clock arrival at FF, as sign-off's session at FF does.
* The partition's scan chains are ordered down its clock tree once the tree
  stands, so that neighbours share a leaf.
* The ECO stage of both levels gives the setup slack beyond a recovery margin
  back to leakage and area: 10 ps at the partition, and 12 ps at the top,
  where the paths to the output ports are kept as they are.
* The top's partitions hang on a clock branch of their own, an H-tree from the
  clock port. Delay buffers ahead of the top's tree and a vernier of one
  delay stage per half of the branch, whose buffers are chosen together, set
  every partition to the middle of its window: 9.8 to 11.0 ps ahead of the
  top's flops at FF at the tree stage, and 12.1 to 14.5 ps on the routed top.
  The port registers move to their leaf nets before the branch is set.
* At the top, hold repair and setup repair leave the wires from the isolation
  clamps to the pins alone (setup repair pads the hold misses of its own
  moves with buffers, and had put 18 behind the clamps' port buffers in a
  trial), and the ECO delays an early port register only into its window,
  and not where the delay would leave the register's outputs under the setup
  margin while the register stands within 40 ps of the mean (a rule that took
  one buffer back in trial ``tree7``; the release run found no port register
  early).
* The top's ECO sizes the clock tree's leaves to their load on the routed
  layout: ``BUFx4`` up to 20 fF (361 leaves), ``BUFx6f`` above (19), and
  ``BUFx12`` kept on the 46 leaves of registers that drive output ports. This
  is what brings the idle share under 1.0's. The registers are matched by the
  layout database's names; up to ``release_fce778b`` they were matched by the
  timer's, which missed every name with brackets, and only 11 leaves were
  kept. The ECO then repairs setup to the margin on the port budgets read
  again after the sizing.
* The final stage of both levels reads the constraints again after the
  extracted wires, as the ECO stage does, so that its report counts the port
  budgets from the register that the wires place.
* The flat timing check runs one session a corner, as sign-off does.

Results of 1.1
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Sign-off, partition and top
     - SIGNOFF PASS, 28 and 29 checks
     - SIGNOFF PASS, 28 and 29 checks
   * - Release bars, partition and top
     - SIGNOFF PASS, 29 and 30 checks
     - SIGNOFF PASS, 29 and 30 checks
   * - Own checks of the routed chip
     - all pass, each fails on its bad input
     - all pass, each fails on its bad input
   * - Hold buffers, chip
     - 59,225 (4,744 um2)
     - 13,357 (1,075 um2)
   * - Hold buffers, partition and top
     - 5,502 and 15,209
     - 1,229 and 3,525
   * - Routed cells, partition and top
     - 46,044 and 51,979
     - 41,769 and 39,558
   * - Standard-cell area, partition and top
     - 7,959 and 6,263 um2
     - 7,618 and 5,143 um2
   * - Partition utilization, placed and routed
     - 54.6% and 60.2%
     - 54.6% and 57.7%
   * - Leakage at TT, partition and top's own cells
     - 0.822 and 0.0616 mW
     - 0.810 and 0.0488 mW
   * - Power at peak load (estimate), partition and block
     - 62.7 and 521.4 mW
     - 62.1 and 514.5 mW
   * - Idle standard-cell power
     - 10.48% of full load
     - 9.98% of full load (9.64 of 96.56 mW)
   * - Setup and hold, partition
     - +25.1 ps at SS, +2.0 ps at FF
     - +13.9 ps at SS, +7.1 ps at FF
   * - Setup and hold, top (partitions by their views)
     - +24.0 ps at SS, +12.4 ps at FF
     - +4.6 ps at SS, +7.9 ps at FF
   * - Flat timing, func
     - +17.8 ps setup at SS, +10.0 ps hold at FF
     - +0.6 ps setup at SS, +8.3 ps hold at FF
   * - Static IR at peak load, partition
     - 0.251% VDD, 0.263% VSS
     - 0.317% VDD, 0.296% VSS
   * - Static IR at peak load, top
     - 1.67% VDD_AO, 1.95% VDD_SW, 1.86% VSS
     - 1.66% VDD_AO, 1.93% VDD_SW, 1.85% VSS
   * - Worst slew, top
     - 261.4 ps
     - 203.5 ps

Known limitations of 1.1
------------------------

* The top's own flops are clocked in idle, since the frozen RTL does not
  gate them, and their clock pins take most of the idle power (5.8 mW of
  10.47 mW in ``release_8ee64cb``, by a one-off power session). Gating them
  needs an RTL change.
* The top's setup slack is +4.6 ps at SS in sign-off and +0.6 ps in the flat
  check, on ``ch2_wr_ready`` into ``u_channel_2``. With the partitions at the
  middle of their clock window, instead of up to 21.6 ps ahead, the inputs
  that go straight into a partition need more hold padding, and hold repair
  sized that input's buffer to ``HB1xp67`` (75.3 ps at SS). Sign-off also
  reads the top's inputs up to about 9 ps worse than the flow for hold.
* The top's power recovery was taken back whole in the release run: the
  setup repair ahead of it stops at the 10 ps setup margin, under the
  recovery's 12 ps, on output-port paths that the recovery keeps as they
  are. The top's own leakage is 0.0488 mW (0.0356 mW in ``release_fce778b``,
  0.0616 mW in 1.0) and its SLVT share 5.8%. A trial that kept the fan-out
  of ``pwr_sw_good`` out of the recovery and ran it ahead of the leaf sizing
  recovered 6,303 cells but failed sign-off setup by 1.5 ps on
  ``u_channel_4/flush_done`` through its clamp (run ``win9``), which the flow
  read at more than 10 ps. The fix is left to the next release.
* The partition's setup slack is smaller than in 1.0 (+13.9 ps), because it
  gives its slack beyond the recovery margin back to leakage.
* The layout flow's final report of the top reads +1.7 ps of setup at SS,
  against sign-off's +4.6 ps; the partition's reads +10.3 ps against
  +13.9 ps. Both now read the constraints after the extracted wires. The
  gap between the flow's and sign-off's lists of output paths (+61.2 ps in
  sign-off on ``pwr_sw_idle`` in ``release_fce778b``) was not traced.
* The top's clock leaves have slower edges than before the leaf sizing:
  43.1 ps at TT at the worst register pin, against 29.2 ps in
  ``release_8ee64cb`` and the limit of 60 ps.
* The top's power recovery, where it runs, leaves the hold cells that setup
  repair sped up to ``BUFx2_ASAP7_75t_L`` as they are; most of them pad
  paths to the output ports, whose cones the recovery keeps.
* The limitations of 1.0 below still hold, except the clock window, which the
  branch replaces.

Release 1.0
===========

Release 1.0 is the first release of ``ecc_merge``, the inline-ECC write merge
engine for eight LPDDR5X channels, in ASAP7 at 1.0 GHz. It is commit e081a94.
We built it with ``make signoff`` on a fresh clone of that commit and then gave
both levels the sign-off command's release bars in the same clone. The record
of that run (``release_e081a94``) is in the run records, under Release run of
e081a94, and every figure below comes from it.

Contents of 1.0
---------------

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

Results of 1.0
--------------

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

Known limitations of 1.0
------------------------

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
