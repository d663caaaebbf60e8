Hold recovery for release 1.1
=============================

Release 1.0 (``release_e081a94``) held 59,225 hold buffers in the chip: 5,502 in each of the eight partitions
and 15,209 in the top, against 420,331 routed cells. This record gives each cause with the lines that showed it,
the trials that decided the fixes, and the hold buffers by class before and after. The trials ran from the
placements of release 1.0 in folders of their own beside the main build, and ``int1`` and ``int2`` ran the
whole flow of main. The release run of 1.1 is given at the end.

Hold cells are counted in the final DEF by ``scripts/hold_cells.tcl``, which takes every cell that hold repair
named ``hold*`` and classes it by the first pin past it. Port buffers that hold repair sized into delay cells
keep their names and are not counted.

The router padded ends that met the margin
------------------------------------------

The partition's repairs after the tree added 907 cells on the global routes and 825 on the first detailed route
in release 1.0, though only 288 and 64 ends missed the margin there. The router pads ends that already meet the
margin as well, out of their setup slack::

    [INFO RSZ-9495] 2485 endpoints meet hold too narrowly for coupling and variation. They are padded for up
    to 0.6 % of the area (3 % under skew on purpose); ...

The margin was set to cover sign-off's extraction in full, so this padding paid for the same thing twice. At the
top it put about 35 ps on every channel data output at global route (FF hold slack before repair worst 2.9 ps,
median 36 ps; after, worst 34 ps, median 70 ps). That took the setup slack of these ports, setup repair after
the first route sped 986 of the pads up to ``BUFx3_ASAP7_75t_SL`` and 43 to ``BUFx2_ASAP7_75t_L``, and hold
repair then added 3,564 new ones. That is the cause of the top's SLVT hold buffers. The don't-use list bars no
threshold voltage, and the cells were RVT when hold repair put them in. Both levels now have hold repair pad only
the ends that miss the margin, with the router's option in ``tools/layout.mk``.

Hold cells
----------

The stock don't-use list of the kit flow bars every ``*xp*`` cell, and with them the kit's delay cells
``HB1xp67`` to ``HB4xp67``. Hold repair padded with ``BUFx2`` (12.8 ps at FF for 0.073 um2) where ``HB4xp67``
gives 33.8 ps for 0.102 um2. The delay cells in RVT are now taken off the list for the length of each hold
repair and barred from every other repair. The first trial (``hold_cells_trial``) kept the 10 ps margin and the
router's own padding, on the placement of release 1.0. It routed with no DRC violation in the router's reports
(``drc_first.rpt``, ``drc.rpt`` of the route and ECO stages all empty) and no pin-access error, and it left the
count where it was, because every end still took at least one cell:

.. list-table:: Partition trials from the placement of release 1.0 (hold cells added at tree, global route, route)
   :header-rows: 1

   * - Run
     - Cells
     - Margin
     - Ends padded
     - Hold cells
   * - ``release_e081a94``
     - BUFx2, BUFx4
     - 10 ps
     - all near the margin
     - 3,777 + 907 + 825
   * - ``hold_cells_trial``
     - HB1 to HB4
     - 10 ps
     - all near the margin
     - 3,094 + 1,323 + 1,047
   * - ``hold_margin_trials`` (T2)
     - HB1 to HB4
     - 3 ps
     - all near the margin
     - 3,265 + 955 + 961
   * - ``hold_margin_trials`` (T7)
     - BUFx2, BUFx4
     - 3 ps
     - missed only
     - 2,813 + 63 + 6
   * - ``hold_margin_trials`` (T5)
     - HB1 to HB4
     - 3 ps
     - missed only
     - 1,998 + 59 + 10
   * - ``hold_margin_trials`` (T8)
     - HB1 to HB4
     - 10 ps
     - missed only
     - 3,460 + 161 + 42

So the router's own padding was the largest share, the delay cells took about 800 more, and each ps of margin
was worth about 230 cells. Without hold repair at the tree stage the count fell by another 7% (T6 and T9), but
the tree's repair was kept, so that setup repair on the global routes sees the padding.

At the top, the ECO stage's electrical repair sized delay cells that drove long NoC input wires back to
``BUFx2_ASAP7_75t_L`` and left hold at -12.7 ps at FF on ``noc0_data[61]`` (``top_hold_t1``). The ECO now
repairs hold after its electrical repair.

Hold margins
------------

The hold margin was 10 ps beyond the 8 ps uncertainty at both levels. We timed both routed levels of release
1.0 twice with sign-off's constraints and libraries, on sign-off's SPEF and on the flow's, and compared every
hold endpoint under 60 ps (``scripts/hold_extraction_gap.tcl`` and ``scripts/hold_gap_summary.py``). The
session on sign-off's SPEF gave sign-off's worst hold slack to within 0.01 ps at every level, mode and corner
(partition 2.01 ps at FF and 13.56 ps at SS, top 12.39 and 28.67 ps).

.. list-table:: Sign-off slack less the flow's, ps (negative: sign-off reads less)
   :header-rows: 1

   * - Level, corner, class
     - Endpoints
     - Mean
     - 1st percentile
     - Worst
   * - Partition FF, register to register
     - 5,970
     - -0.9
     - -3.3
     - -4.7
   * - Partition FF, scan hop
     - 12,345
     - -0.5
     - -2.0
     - -5.3
   * - Partition FF, input port
     - 1,361
     - -0.9
     - -2.4
     - -5.8
   * - Partition FF, register file pins
     - 543
     - -2.1
     - -4.0
     - -4.5
   * - Partition SS, input port
     - 1,126
     - -1.2
     - -3.2
     - -6.6
   * - Top FF, ``reg_clk`` registers
     - 86
     - -1.0
     - -8.5
     - -8.5
   * - Top FF, scan hop
     - 5,569
     - -1.1
     - -4.0
     - -7.5
   * - Top FF, into the partitions
     - 3,029
     - +1.0
     - -2.1
     - -6.9

The cause is capacitance. Sign-off's extraction gives 62.6 pF on the partition against the flow's 68.1 pF, and is
lower on 8,015 of the 8,078 nets above 2 fF. Its via resistance is within 6 ohm a net of the flow's. The margins
are now the worst figure, rounded up to 0.5 ps: 7 ps at the partition and 9 ps at the top.

The same sessions showed the partition's ``rsp_data`` and ``rsp_tag`` inputs about 7 ps worse in sign-off than
in the flow's own report, from the constraints rather than the wires. The flow picked the budgets' reference
register nearest the mean at SS and FF together, sign-off at each corner alone. With a 3 ps margin
(``hold_m3``) sign-off failed on exactly these ports::

    fail hold/func/FF: -0.007128 ns (at least 0), rsp_data[172] to u_egress.response_data[172]$_DFF_P_/D;
      106 of 25889 endpoints miss
    fail hold/func/SS: -0.004781 ns (at least 0), req_strb[15] to u_ingress.g_skid[1].strb[15]$_DFF_P_/D

The partition's flow now counts the budgets from the register nearest the FF mean among those no later than the
SS mean. With that and the 7 ps margin (``hold_m7``) sign-off's slack passed at every corner, with hold at
+5.6 ps FF, +14.6 ps TT and +18.0 ps SS.

Scan chain order
----------------

The chains were stitched along a serpentine before the tree existed, and 7,605 of the partition's 12,329 scan
hops joined flops under different leaf clock nets. The partition's tree stage now walks the chains down the tree
and cuts them again, on the same ports and at 229 or 230 flops a chain::

    scan: chains reordered over 864 clock leaves, 7605 hops between leaves before and 860 after, 194 cells
      left without load removed
    scan: 1 hops under the hold margin at FF after the reorder, 1039 before

Hold cells on scan hops fell from 3,476 to 13 in the routed partition (``int2``). The scan wiring grew from about
21.3 to 28.2 mm, and the partition's SLVT share from 6.9% to 8.2% in a trial with the old hold settings. The
shift check of the top, with the chain tables traced in the routed layouts, passed on all 458 chains. The same
walk at the top (a trial on release 1.0's partition views) moved the top's padding onto the channel data outputs
(20,995 hold cells, setup -47.7 ps) and was not taken.

Partition clock window
----------------------

The tree builder left the partitions' flops between 15.2 ps ahead of the top's mean and 8.1 ps behind it at FF
(partition clock report of ``release_e081a94``), and a latency target on the partition pins moved the mean but
left them 13 to 30 ps apart. The partitions now hang on an H-tree branch of their own, each clock gate with its
tree buffer above the partition's clock pin, and delay buffers ahead of the top's own root buffer set the
window's middle. The first version let the gate drive the partition alone (``branch_c1``), which left 120 ps
edges on the clock pins at SS and 593 ps on ``u_channel_6/flush_done`` through the view, and setup at -372.8 ps
after the tree's repair. With the tree's buffer kept beside each gate (``branch_c2``)::

    tree: partition branch of 8 buffers and 0 delay buffers, 2 delay buffers ahead of the top's tree,
      1 idle tree buffers removed, partitions -10.9 to -9.6 ps from the top's flops at FF

On the routed top of ``branch_c2`` the eight led the top's flops by 5.7 to 10.9 ps at FF (``make
report-port-offsets``). Setup after global route came out at +24.5 ps against -3.4 ps without the branch
(``int2``).

The partition's power recovery changed its views, and the top, synthesized again against them, came out with
the branch alone putting the partitions 4.2 to 9.0 ps ahead. One delay buffer ahead of the top's tree would have
moved them about 18 ps, past the window, so none went in, and the balance step then moved the gates of
``u_channel_1`` and ``u_channel_2`` to earlier nets::

    tree: partition branch of 8 buffers and 0 delay buffers, 0 delay buffers ahead of the top's tree,
      4 idle tree buffers removed, partitions -9.0 to -4.2 ps from the top's flops at FF
    tree: u_channel_0 flops -4.2 ps from the top's flops at FF, -4.2 ps before
    tree: u_channel_1 flops -14.1 ps from the top's flops at FF, -4.4 ps before
    tree: u_channel_2 flops -14.7 ps from the top's flops at FF, -4.7 ps before

After detailed placement the tree stage's partition clock report (``partition_clocks.rpt``) gives the eight
7.2 to 15.9 ps ahead of the top's flops at FF: six inside the window, and ``u_channel_1`` and ``u_channel_2`` 0.2
and 0.9 ps beyond its far side (15.2 and 15.9 ps), against three inside in release 1.0. An earlier version of this
record counted seven inside, overlooking ``u_channel_1``. On the routed top of ``d1bb329`` the eight lead by
14.7 to 20.7 ps, because the top
flops' mean moves later on the extracted wires. That is on the safe side for the partitions' input budgets: the
earliest data reaches the channel inputs 29.6 ps after the partitions' flops (budget 5 ps) and the request and
control inputs 57.3 ps after (budget 10 ps). The window's far side, 15 ps, is passed by up to 5.7 ps, which the
top's hold repair pays on the partitions' outputs.

Channel data outputs
--------------------

At global route of release 1.0, before hold repair, the channel data outputs' hold need at FF split as follows
(means per channel): the launching partition flops led the top's reference by 12 to 64 ps, OCV on the clock
paths took 15 to 22 ps and the data path's early derate about 13 ps, against the partition's clock-to-output
arc of about 89 ps and 27 ps (channels 0 to 3) or 35 to 41 ps (channels 4 to 7) of port buffer, clamp and
wires. Only 105 ports, all of channel 2, were under the margin. The layout causes were the window and the
router's padding of ends that met the margin. The top flops' mean arrival also moves with the wire estimate
(264 ps on placement wires, 316 ps on global routes, 254 ps on the extracted route at FF) while the partition
pins move far less, so the repair at global route sees the partitions further ahead than the routed chip has
them. The port path itself showed no fault.

One fault came up on the way. The channel and scan outputs of channels 4 to 7 leave the isolation clamps on
long wires, which both the partitions' data and the isolation flops' paths use. Hold repair padded the
partitions' data on those shared wires, and flat timing then failed setup at SS on the isolation paths::

    int4  flat: ss setup -6.6 (24 ends)  iso_en[1] (two ECO delay buffers) -> u_clamp_5 -> scan_out[279]
    int5  flat: ss setup -5.6 (23 ends)  iso_en[3] -> u_clamp_7 -> hold14937 (HB3xp67, 78.6 ps) -> ch7_wr_data[65]
    int6  flat: ss setup -4.4 (4 ends)   iso_en[3] -> u_clamp_7 -> port buffer -> hold15108 -> scan_out[415]

The ECO now delays a port register only until it is inside the 30 ps window instead of to the mean, and hold
repair leaves the wires from each clamp through its port buffer to the pin alone, so the data is padded ahead of
the clamps. Flat timing passes in every mode after that (``int7``, ``int8``).

Margin at the top, second look
------------------------------

With 9 ps at the top, sign-off read the NoC inputs 9.1 ps worse than the flow (``int4``: +0.1 ps in sign-off on
``noc1_id[5]`` into ``gen_port[1].u_response.slot_id[45]``, +9.2 ps in the flow), which is beyond the 8.5 ps
measured on release 1.0. Counting the budgets from the FF register did not change it. The ECO's last route took
about 1 ps more after its repair, and sign-off failed by 0.02 ps (``int7``)::

    fail hold/func/FF: -2e-05 ns (at least 0), noc1_id[4] to gen_port[1].u_response.slot_id[52]$_DFFE_PP_/D

The top's margin is now 11 ps, and ``int8`` passed with +2.9 ps at FF.

Power recovery in the partition
-------------------------------

The chains' new scan-out wires made the tree stage's setup much worse before repair (-454.5 ps against
-100.9 ps), and the partition ended with 4,116 SLVT cells against 3,189 in release 1.0. Its sign-off leakage
rose from 0.822 to 0.838 mW (``int2``, recorded run of ``a33106e``, which was stopped for the reasons above). The
partition's ECO stage now gives the setup slack beyond the 10 ps margin back to leakage and area on the
extracted route, and repairs hold behind it (none was needed)::

    [INFO RSZ-0051] Resized 4212 instances: 281 up, 0 up match, 1170 down, 2761 VT

That left 1,932 SLVT cells and 0.810 mW in a trial, with setup +13.9 ps at SS in sign-off.

Power recovery at the top
-------------------------

The release run of ``d1bb329`` left the top's own leakage 2.6% above 1.0's (0.0632 against 0.0616 mW in
sign-off's power report). Setup repair after the first detailed route had sped up 965 hold cells to LVT, and the
top held 3,025 SLVT cells, most of its leakage. The top's ECO stage now gives the setup slack beyond a recovery
margin back to leakage and area on the extracted route, as the partition's does, and repairs hold behind it.
Leakage below is the timer's figure at TT for the top's own cells on the final DEF, which read 0.0488 mW on the
layout of ``d1bb329``; sign-off's figures are given with the release run below.

.. list-table:: Power recovery trials at the top (ECO stage)
   :header-rows: 1

   * - Run
     - Margin
     - Paths
     - Resized
     - Result
   * - ``recover_a1``
     - 17 ps
     - all
     - none
     - the margin lay above the worst slack (16.0 ps); the recovery took every change back
   * - ``recover_a2``
     - 14 ps
     - all
     - 6,728 (4,303 Vt)
     - leakage 0.0209 mW, SLVT 1,044; sign-off slack passes, flat timing fails by 30.7 ps at SS
   * - ``recover_a3``
     - 14 ps
     - output ports kept
     - none
     - the recovery ended at 12.6 ps, under its margin, and took every change back
   * - ``recover_a4``
     - 12 ps
     - output ports kept
     - 4,876 (2,755 Vt)
     - leakage 0.0293 mW, SLVT 1,764; sign-off slack +16.3 ps SS, +4.1 ps FF; flat passes

Flat timing of ``recover_a2`` failed on the top's output ports::

    flat: ss setup -30.7 ps on irq, pwr_sw_idle, scan_out[432], scan_out[279], scan_out[435], scan_out[443]

Flat timing counts these ports' output budgets from the reference register at SS with its derated clock, and
reads them about 45 ps tighter than the flow, which had kept them at the recovery margin. The cells in the
fan-in cones of all output ports (6,821 of them) are now kept out of the recovery. The 12 ps margin is 2 ps above
the setup margin: sign-off read the worst top path of ``d1bb329`` 7.1 ps worse than the flow's final stage, and
``recover_a4`` left sign-off's worst setup at +16.3 ps.

The same recovery at the partition was tried once more, with a smaller margin (``recover_ch``): at 8 ps it
resized 4,362 cells against 4,212 at 10 ps and took the partition's leakage by the timer from 0.03199 to
0.03185 mW (0.4%), at 7 ps about as many, and at 6 ps none, because it ended under its margin. That was not
worth the setup slack and was not taken.

Idle share
----------

The idle check's window of ``release_d1bb329`` (TT) put 10.50 mW of idle standard-cell power on the chip. A
one-off power session on the check's activity files (not kept in the repository) split it as follows:

* 5.80 mW in the clock pins of the top's own flops, which the RTL clocks without a gate in idle (the RTL is
  frozen for this release);
* 4.18 mW in the top's clock tree, 517 ``BUFx12`` tree buffers among them, of which the partition branch takes
  0.14 mW;
* 0.36 mW of partition leakage (0.20 mW of it SLVT) and about 0.08 mW of the top's leakage; the partitions are
  otherwise idle.

Release 1.0 had 4.08 mW in the top's clock tree and 0.49 mW of partition leakage. For 10.48% at 97.63 mW of full
load the idle power would have to fall by about 0.26 mW. Three attempts were made:

1. The top's power recovery above (``recover_a4``), taken. The timer put the top's leakage 0.0195 mW lower;
   the release run below gives the measured idle figure.
2. The partition's recovery at a smaller margin (``recover_ch``), 0.4% of partition leakage, not taken.
3. The top's tree built without the partitions' clock pins (``pclk_off1`` to ``pclk_off3``). With the pins on
   it, the tree builder delays every top flop to the partitions' own insertion delay, about 300 ps at SS,
   with chains of ``BUFx12`` and extra levels all over the tree, all of which toggle in idle. Built without
   them, with each pin behind a ``BUFx12`` of its own afterwards, the branch's heads at the clock port's x (the
   root buffer stood 49 um off the middle, and the far half came 45 ps later than the near one) and delay
   buffers ahead of the top's root to set the window, the tree took 385 buffers instead of 479, and the timer
   put the clock's power at default activity 0.28 mW lower (4.987 against 5.269 mW). At the tree stage the
   eight led the top's flops by 10.4 to 11.3 ps at FF. But on the routed top channels 4 to 7 came about 7 ps
   later than 0 to 3, and the partitions led by only 3.5 to 10.9 ps, outside the window's 5 ps near side;
   3,023 input port buffers were sized into delay cells, and the flow's setup fell to +2.2 ps at SS on
   ``ch3_wr_ready`` into ``u_channel_3``. Aiming the branch further ahead did not help: the delay buffers' 9 ps
   steps did not resolve 14 ps, and at 16 ps the partitions came 20 ps ahead and hold repair on the global
   routes took 1,608 cells. Not taken: it breaks the clock window that the partitions' budgets rest on. Built
   again with the top's power recovery and measured by the idle check (``pclk_off_idle``), it gave 10.204 mW
   idle (4.066 mW of it the clock network) over 96.917 mW of full load, 10.53%, so even at that price it would
   not have met 1.0's 10.48%.

Hold buffers by class
---------------------

Hold cells of the routed layouts by the kind of path they pad (``scripts/hold_cells.tcl``):

.. list-table::
   :header-rows: 1

   * - Class
     - Partition, 1.0
     - Partition, 1.1
     - Top, 1.0
     - Top, 1.1
   * - Scan hops
     - 3,476
     - 13
     - 780
     - 233
   * - Input ports
     - 1,060
     - 642
     - 2,342
     - 426
   * - Output ports
     - 0
     - 0
     - 3,966
     - 1,043
   * - Register file or partition inputs
     - 54
     - 30
     - 6,138
     - 0
   * - Other register paths
     - 912
     - 544
     - 1,983
     - 1,561
   * - All
     - 5,502 (434.4 um2)
     - 1,229 (99.8 um2)
     - 15,209 (1,268.5 um2)
     - 3,263 (257.1 um2)

In 1.0 the partition padded with 4,357 ``BUFx2`` and 1,142 ``BUFx4`` (RVT), and the top with 9,187 ``BUFx2``,
4,985 ``BUFx4``, 986 ``BUFx3_SL`` and 51 ``BUFx2_L``. In 1.1 the partition's hold cells are 1,203 delay cells
and 26 buffers. The top's are 2,042 delay cells, 250 RVT buffers, 6 ``BUFx3_SL`` and 965 ``BUFx2_L``: setup
repair after the first detailed route sped up that many of the cells that the global route had put in, most of
them on the channel outputs. The top pads no path into the partitions in 1.1: with the partitions' flops ahead of
the top's, those paths meet hold without padding (flat timing reads +37.8 ps at FF on them).

Release run of d1bb329
----------------------

The release was built with ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of ``d1bb329`` (run
``release_d1bb329``, runs/release.rst). Both levels pass sign-off, and the layouts are identical to those of
``int8`` (the same final DEFs). Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - Release 1.0
     - Release 1.1
   * - Hold buffers
     - partition
     - 5,502 (434.4 um2)
     - 1,229 (99.8 um2)
   * -
     - top
     - 15,209 (1,268.5 um2)
     - 3,263 (257.1 um2)
   * -
     - chip
     - 59,225 (4,743.7 um2)
     - 13,095 (1,055.5 um2)
   * - Routed cells
     - partition
     - 46,044
     - 41,769
   * -
     - top
     - 51,979
     - 39,361
   * -
     - chip
     - 420,331
     - 373,513
   * - Standard-cell area
     - partition
     - 7,959.4 um2
     - 7,618.0 um2
   * -
     - top
     - 6,263.3 um2
     - 5,213.1 um2
   * -
     - chip
     - 69,938.8 um2
     - 66,156.8 um2
   * - Partition utilization, routed (placed)
     - partition
     - 60.2% (54.6%)
     - 57.7% (54.6%)
   * - Leakage at TT
     - partition
     - 0.822 mW
     - 0.810 mW
   * -
     - top's own cells
     - 0.0616 mW
     - 0.0632 mW, worse
   * -
     - chip
     - 6.638 mW
     - 6.539 mW
   * - Idle over full-load standard-cell power
     - chip
     - 10.48%
     - 10.75%, worse
   * - Power at peak load (estimate)
     - partition
     - 62.65 mW
     - 62.14 mW
   * -
     - block
     - 521.35 mW
     - 515.55 mW
   * - Setup, hold (sign-off)
     - partition
     - +25.1 ps SS, +2.0 ps FF
     - +13.9 ps SS, +7.1 ps FF
   * -
     - top
     - +24.0 ps SS, +12.4 ps FF
     - +8.9 ps SS, +2.9 ps FF
   * - SLVT share
     - chip
     - 6.8%
     - 4.9% of 373,513 cells
   * - Static IR at 1.25 x peak
     - chip
     - 2.41%, 2.75%, 2.66%
     - 2.47%, 2.81%, 2.68%

Missed: the top's own leakage is 2.6% above 1.0's. Its LVT cells rose from 4,964 to about 8,200, among them the
965 hold cells that setup repair sped up, while its SLVT cells fell from 3,177 to 3,025. The partition's power
recovery, which took the partition's leakage below 1.0's, was not tried at the top: it came late in the session,
and each change to the top needs a new release run. This is one attempt, not three, and the figure is listed as a
miss in the README rather than in sign-off's open items, since it is a figure of the project's own. The chip's
leakage is lower than in 1.0. The top's power recovery (Power recovery at the top, above) then met it in the
release run of ``8ee64cb`` below.

Missed as well: the idle share of standard-cell power, 10.75% against 10.48% (limit 15%). Idle power fell from
10.56 to 10.50 mW, and full-load power from 100.75 to 97.63 mW, so the share rose. No attempt was made on it in
that run; the three attempts that followed are under Idle share above.

Not checked: the TT corner is not timed in the layout flow, only in sign-off. The partition's own scan shift check
(``make check-scan-shift``) reads the placed database and the placement's chain table, not the reordered routed
chains; the top's scan shift check, which traces the routed layouts, covers the reordered chains. The DRC deck ran
on sampled windows (337 of the top's 1,682, 36 of the partition's 175), and the kit has no antenna rules.

Release run of 8ee64cb
----------------------

Commit ``8ee64cb`` adds the top's power recovery to ``d1bb329``. It was built with ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone (run ``release_8ee64cb``, run record "Release run of 8ee64cb"). Both levels pass sign-off.
The partition is the same layout as in ``release_d1bb329`` (the same cells, area, slack, IR and power in its
sign-off report), and the top's ECO stage resized 4,876 cells, as in ``recover_a4``::

    [INFO RSZ-0051] Resized 4876 instances: 461 up, 0 up match, 1660 down, 2755 VT
    eco: power recovery at a setup margin of 12 ps, 6821 cells on output port paths kept, 0 cells added

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - Release 1.0
     - ``release_d1bb329``
     - ``release_8ee64cb``
   * - Hold buffers
     - top
     - 15,209 (1,268.5 um2)
     - 3,263 (257.1 um2)
     - 3,263 (257.0 um2)
   * -
     - chip
     - 59,225 (4,743.7 um2)
     - 13,095 (1,055.5 um2)
     - 13,095 (1,055.4 um2)
   * - Routed cells
     - top
     - 51,979
     - 39,361
     - 39,351
   * -
     - chip
     - 420,331
     - 373,513
     - 373,503
   * - Standard-cell area
     - top
     - 6,263.3 um2
     - 5,213.1 um2
     - 5,166.5 um2
   * -
     - chip
     - 69,938.8 um2
     - 66,156.8 um2
     - 66,110.2 um2
   * - Leakage at TT
     - top's own cells
     - 0.0616 mW
     - 0.0632 mW
     - 0.0379 mW
   * -
     - chip
     - 6.638 mW
     - 6.539 mW
     - 6.514 mW
   * - Top's LVT and SLVT cells
     - top
     - 4,964 and 3,177
     - about 8,200 and 3,025
     - 6,754 and 1,764
   * - Idle over full-load standard-cell power
     - chip
     - 10.48%
     - 10.75%
     - 10.75% (10.465 of 97.379 mW), worse
   * - Power at peak load (estimate)
     - block
     - 521.35 mW
     - 515.55 mW
     - 515.30 mW
   * - Setup, hold (sign-off)
     - top
     - +24.0 ps SS, +12.4 ps FF
     - +8.9 ps SS, +2.9 ps FF
     - +16.3 ps SS, +4.1 ps FF
   * - Flat timing, func
     - chip
     - +17.8 ps SS, +10.0 ps FF
     - +6.6 ps SS, +7.4 ps FF
     - +6.6 ps SS, +7.8 ps FF
   * - SLVT share
     - chip
     - 6.8%
     - 4.9%
     - 4.6% of 373,503 cells

The partition's rows of the table under Release run of d1bb329 hold unchanged. The top's leakage is now 38% under
1.0's. The top's worst setup path moved from ``skid_data[161]`` (+8.9 ps in sign-off against +16.0 ps in the flow)
to ``u_channel_0/req_ready`` into ``gen_port[1].u_ingress.out_strb[20]`` (+16.3 ps in sign-off, +16.7 ps in the
flow's final report). Why sign-off read the former 7.1 ps worse than the flow in ``d1bb329`` was not traced.

Still missed: the idle share, 10.75%, against 10.48% in 1.0. Idle power fell from 10.50 to 10.465 mW, and
full-load power from 97.63 to 97.379 mW, so the share stayed where it was. The three attempts on it are under
Idle share above; the best measured figure was 10.53% (``pclk_off_idle``), on a tree that was not taken. The
limit is the top's ungated flop clocks and their tree, which the frozen RTL sets, and the figure is listed as a
miss in the README.

Clock leaf buffers
------------------

A fourth attempt on the idle share, after the release run of ``8ee64cb``. The idle window's activity files of
that run (``release_8ee64cb``) were read into a one-off power session of its routed netlists (not kept in the
repository), with the top's clock-tree cells sorted by what they drive:

.. list-table::
   :header-rows: 1

   * - Tree cells of the top
     - Count
     - Idle power
     - Of it internal
   * - ``BUFx12`` driving register clusters (most of 24 pins)
     - 198
     - 2.871 mW
     - 1.200 mW
   * - ``BUFx12`` behind clock gates (4 to 6 pins, gated in idle)
     - 207
     - 0.077 mW
     - 0.056 mW
   * - ``BUFx12`` driving other tree buffers
     - 104
     - 1.087 mW
     - 0.454 mW
   * - ``BUFx16f`` of the partition branch, delay buffers, clock gates
     - 232
     - 0.228 mW
     - 0.142 mW

The clock pins of the top's 4,777 ungated flops took 5.79 mW (1.2 uW each, ``SDFHx1`` RVT, the smallest scan
flop; the kit's other flops have the same clock-pin capacitance within 7%). So the leaf buffers' internal power
was the largest part that the layout sets: a ``BUFx12`` toggles about 2.9 fJ of internal energy a cycle at TT
against 1.0 fJ for ``BUFx4`` (the kit's TT Liberty, smallest slew and load), for a load of about 17 fF. The measure
for each trial below is the power, at TT and the clock's own activity, of the top's tree cells that no clock gate
follows; it reads 4.107 mW on ``release_8ee64cb``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Ungated tree
     - Result
   * - ``tree1``
     - tree built from ``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12``
     - 3.583 mW
     - the top's flops came 27 ps later against the partitions at SS than at FF, where the window is set: flow setup
       +1.1 ps at SS; not taken
   * - ``tree2``, ``tree3``
     - ``BUFx12`` tree with ``BUFx6f`` or ``BUFx8`` leaves
     - 3.558 mW (``tree2``)
     - partition branch 50 and 64 ps wide (channels 4 to 7 behind 0 to 3), flow hold -5.5 and -3.8 ps; not taken
   * - ``tree4``
     - ``BUFx12`` tree with ``BUFx4`` leaves
     - 3.121 mW
     - idle check 9.78% (9.409 of 96.157 mW); but the tree changed every repair after it, and sign-off failed setup by
       12.6 ps (``pwr_sw_good`` into ``iso_en[3]``) and 13.9 ps (``scan_in[443]`` on long wires); not taken
   * - ``tree5``
     - release tree and route, with the 431 leaf buffers sized to ``BUFx4`` in the routed top's ECO
     - 3.177 mW
     - the ECO kept the budgets of the old tree; the final stage read setup +5.3 ps, hold +4.6 ps at FF
   * - ``tree6``
     - as ``tree5``, the budgets read again after the sizing
     - 3.177 mW
     - a second delay buffer ahead of ``iso_en[1]`` (31.2 ps early against the 30 ps window) left ``scan_out[279]``
       +5.3 ps of setup
   * - ``tree7``
     - as ``tree6``, that buffer taken back (see below)
     - 3.177 mW
     - sign-off slack and electrical pass, +11.9 ps setup at SS and +5.5 ps hold at FF; committed as ``6a0cedf``,
       whose release run failed flat timing (below)
   * - ``tree8``
     - leaves by load: ``BUFx4`` up to 20 fF, ``BUFx6f`` above; leaves of registers that drive output ports keep
       ``BUFx12``
     - 3.210 mW
     - flat timing passes in all three modes (func +10.3 ps setup at SS, +8.3 ps hold at FF), sign-off slack and
       electrical pass (+12.5 ps, +5.4 ps), worst register clock slew 45.6 ps at TT by the timer; taken as
       ``fce778b``

``tree7`` keeps the release's placement, tree and route up to the ECO (the routed databases of ``tree5`` to
``tree7`` and ``release_8ee64cb`` gave the same stage reports). The sizing is the ECO's first step::

    eco: 431 clock leaf buffers sized to BUFx4_ASAP7_75t_L

It takes every buffer of the tree that drives no other buffer, those of the eight partition clock pins among them,
so that the partitions move with the top's flops. A leaf of 24 pins takes about 3 to 5 ps longer at SS, with an edge
of 55 to 61 ps against 29. The ECO's delay buffers ahead of port registers now stop where a buffer would leave the
register's output paths under the setup margin while the register stands within 40 ps of the mean without it, 10 ps
inside sign-off's 50 ps: ``iso_en[1]`` stays 31.2 ps early at SS in the flow.

The idle check on the layouts of ``tree7`` (``tree7_idle``) read 9.485 mW of idle standard-cell power, 3.361 mW of
it the clock network, over 96.348 mW at full load: 9.84%, against 10.48% in release 1.0 and 10.75% in
``release_8ee64cb``. Idle power fell by 0.98 mW, close to the 0.93 mW by which the measure above fell.

The release run of ``6a0cedf`` (``release_6a0cedf``, started 16:46 UTC, stopped 18:33 UTC) passed sign-off at both
levels, the top at +11.9 ps setup and +5.5 ps hold, but its clock slew reached 58.3 ps of the 60 ps that sign-off
allows at TT, and flat timing failed func and func_sw_off at SS by 11.3 ps on ``pwr_sw_idle``::

    flat: ss     setup      -11.3      -11.3      1     -11.3      10.3      13.5      13.5      19.0
    Error: flat_timing.tcl, 321 flat timing fails: setup at SS -11.3 ps (1 endpoint), top -11.3 ps

Against ``release_8ee64cb`` the launching register ``u_power_sequencer.idle_request`` was clocked 12.5 ps later
and its clock-to-output took 9.7 ps longer behind the slower edge of its ``BUFx4`` leaf, while the reference
register that flat timing counts the output budget from moved 4.1 ps. The run was stopped; its shift, isolation,
reset and test-mode checks had passed. ``tree8`` answers both findings: the 11 leaves of the 95 registers that drive
output ports keep ``BUFx12``, and a leaf takes ``BUFx4`` only up to 20 fF of extracted load, where its TT slew
stays under 48 ps (four fifths of the limit) in the kit's Liberty, and ``BUFx6f`` above (20 leaves).

Release run of fce778b
----------------------

Commit ``fce778b`` adds the sizing of the top's clock leaves (above) to ``8ee64cb``. It was built with ``make
signoff SIGNOFF_FLAGS=--record`` on a fresh clone (run ``release_fce778b``, run record "Release run of fce778b"),
121 minutes, and the release bars then passed at both levels in the same clone. Both levels pass sign-off, every
own check passes and fails on its bad input, and the final DEFs are
those of ``tree8`` (top) and ``release_8ee64cb`` (partition). The ECO stage of the top logged::

    eco: clock leaf buffers 400 to BUFx4_ASAP7_75t_L, 20 to BUFx6f_ASAP7_75t_L, 11 of output-port registers kept
    eco: power recovery at a setup margin of 12 ps, 6821 cells on output port paths kept, 0 cells added
    eco: round 1 hold repair added 94 cells

Hold cells of the top by class (``scripts/hold_cells.tcl``): 260 on scan hops, 428 on input ports, 1,043 on output
ports and 1,626 on other paths, 3,357 in all (3,263 in ``release_8ee64cb``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - Release 1.0
     - ``release_8ee64cb``
     - ``release_fce778b``
   * - Hold buffers
     - partition
     - 5,502 (434.4 um2)
     - 1,229 (99.8 um2)
     - 1,229 (99.8 um2)
   * -
     - top
     - 15,209 (1,268.5 um2)
     - 3,263 (257.0 um2)
     - 3,357 (262.4 um2)
   * -
     - chip
     - 59,225 (4,743.7 um2)
     - 13,095 (1,055.4 um2)
     - 13,189 (1,060.8 um2)
   * - Routed cells
     - top
     - 51,979
     - 39,351
     - 39,445
   * -
     - chip
     - 420,331
     - 373,503
     - 373,597
   * - Standard-cell area
     - top
     - 6,263.3 um2
     - 5,166.5 um2
     - 5,115.8 um2
   * -
     - chip
     - 69,938.8 um2
     - 66,110.2 um2
     - 66,059.5 um2
   * - Partition utilization, routed (placed)
     - partition
     - 60.2% (54.6%)
     - 57.7% (54.6%)
     - 57.7% (54.6%)
   * - Leakage at TT
     - top's own cells
     - 0.0616 mW
     - 0.0379 mW
     - 0.0356 mW
   * -
     - chip
     - 6.638 mW
     - 6.514 mW
     - 6.512 mW
   * - Idle over full-load standard-cell power
     - chip
     - 10.48% (10.56 of 100.75 mW)
     - 10.75% (10.465 of 97.379 mW), worse
     - 9.87% (9.516 of 96.400 mW)
   * - Power at peak load (estimate)
     - block
     - 521.35 mW
     - 515.30 mW
     - 514.31 mW
   * - Setup, hold (sign-off)
     - top
     - +24.0 ps SS, +12.4 ps FF
     - +16.3 ps SS, +4.1 ps FF
     - +12.5 ps SS, +5.4 ps FF
   * - Flat timing, func
     - chip
     - +17.8 ps SS, +10.0 ps FF
     - +6.6 ps SS, +7.8 ps FF
     - +10.3 ps SS, +8.3 ps FF
   * - Worst register clock slew at TT
     - top
     - not read
     - 29.2 ps
     - 43.5 ps (limit 60)
   * - SLVT share
     - chip
     - 6.8%
     - 4.6%
     - 4.6% of 373,597 cells

The partition's rows of the table under Release run of d1bb329 hold unchanged. No figure of the before-and-after
list is worse than in release 1.0 now, the idle share included, which the three earlier attempts under Idle share
had not reached. The top's setup slack in sign-off fell from +16.3 to +12.5 ps; its worst path is now
``scan_in[440]`` into a scan input, on long wires. The flow's own final report reads the top at +0.3 ps setup on
``pwr_sw_idle`` (see the release record), which sign-off reads at +61.2 ps and the flat check at +11.7 ps.

Partition clock window by construction
--------------------------------------

At the tree stage of ``release_fce778b`` two partitions stood 0.2 and 0.9 ps past the far side of their window
(``partition_clocks.rpt``: ``u_channel_1`` 15.2 ps and ``u_channel_2`` 15.9 ps ahead of the top's flops at FF),
and on the routed top the eight led by 15.7 to 21.6 ps. The stage's log showed the causes::

    tree: partition branch of 8 buffers and 0 delay buffers, 0 delay buffers ahead of the top's tree,
      4 idle tree buffers removed, partitions -9.0 to -4.2 ps from the top's flops at FF
    tree: u_channel_1 flops -14.1 ps from the top's flops at FF, -4.4 ps before
    tree: u_channel_2 flops -14.7 ps from the top's flops at FF, -4.7 ps before
    tree: 10 clock gates of late port registers moved up one level

The branch's only fine step was a gate moved to an earlier net, about 10 ps, and the port registers and clock
gates moved after the branch had been set, which shifted the top's mean by up to 3 ps. The trials below ran the
top alone, from the synthesized netlist of ``fce778b``, on the partition of ``release_fce778b``; ``win1`` to
``win5`` with 8 threads in the layout tool and ``win6`` with the default 4, whose final DEF is byte-identical to
that of ``win5``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``win1``
     - port registers moved ahead of the branch; a delay stage per half, chosen from ``BUFx2`` to ``BUFx16f``
     - one buffer ahead of the top's tree (``BUFx2``); the western half took no stage, since every buffer
       (at least about 9 ps) overshot its 4.1 ps to the middle: 14.2 to 14.9 and 9.4 to 10.1 ps ahead, all
       inside but the western half at the window's edge
   * - ``win2``
     - vernier: the last buffer ahead of the top's tree and each half's stage chosen together
     - ``BUFx4``, ``BUFx12f`` and ``BUFx2``, 0.7 ps from the middle at most; 9.8 to 11.0 ps ahead after the
       placement. The ECO then read -5.8 ps of setup on ``ch7_wr_data[128]``: two ``BUFx2_R`` (84 ps at SS)
       stood between its port buffer and pin
   * - ``win3``
     - the clamp wires held in setup repair too
     - no buffer on the clamp wires of channels 4 to 7 (18 in ``win2``, from setup repair's own hold step:
       "Inserted 116 hold buffers" inside the setup repair of the global-route stage); the ECO read -8.0 ps on
       ``iso_en[3]`` to ``scan_out[396]``, whose register clock came 6.2 ps later behind a ``BUFx4`` leaf
   * - ``win4``
     - output-port registers matched by the database's names in the leaf sizing
     - 46 leaves kept ``BUFx12`` (11 before: the escaped names of ``iso_en[0]`` to ``iso_en[3]`` and others
       never matched, in ``release_fce778b`` too); the ECO read 0.0 ps on ``scan_out[396]``, at +16.5 ps after
       the route: the budgets read again after the sizing count from a register 16.5 ps earlier against
       ``iso_en[3]``
   * - ``win5``
     - setup repaired in the ECO on the budgets read again, before the power recovery
     - ECO +10.3 ps after the repair, +4.5 ps at the end, worst ``ch2_wr_ready`` into ``u_channel_2`` behind an
       input buffer that hold repair sized to ``HB1xp67``; sign-off slack and electrical pass (+4.6 ps setup at
       SS, +7.9 ps hold at FF); flat func passes (+0.6 ps setup at SS on the same input, +8.3 ps hold at FF)
   * - ``win6``
     - ``win5`` with 4 threads, and the final stages reading the constraints again after the wires
     - final DEF equal to ``win5``; the top's final report +1.7 ps setup (constraints before the wires: -9.3 ps),
       the partition's +10.3 ps setup and +7.2 ps hold at FF (+7.4 ps before), its DEF unchanged; the routed
       partitions lead by 12.1 to 14.5 ps (``make report-port-offsets``); 3,525 hold cells in the top

The setup slack of the top falls from +12.5 ps to +4.6 ps in sign-off. With the partitions 10 ps ahead, at the
window's middle, instead of up to 21.6 ps, the inputs that go straight from a port into a partition have less
hold slack; the hold repair sized the input buffer of ``ch2_wr_ready`` to ``HB1xp67`` (75.3 ps at SS), which
leaves that input +0.6 ps of setup in the flat check and is the top's worst path in the ECO stage.

Release run of 752e5e9
----------------------

Commit ``752e5e9`` carries the changes of ``win6`` and was built with ``make signoff SIGNOFF_FLAGS=--record`` on a
fresh clone (run ``release_752e5e9``, run record "Release run of 752e5e9"), 124 minutes, followed by the release
bars in the same clone. Its final DEFs are those of ``win6`` (top) and ``release_fce778b`` (partition). The ECO
stage of the top logged::

    eco: clock leaf buffers 361 to BUFx4_ASAP7_75t_L, 19 to BUFx6f_ASAP7_75t_L, 46 of output-port registers kept
    eco: setup repair on the new budgets added 0 cells, setup WNS 10.3 ps at SS
    eco: power recovery at a setup margin of 12 ps, 7386 cells on output port paths kept, 0 cells added
    eco: round 1 hold repair added 170 cells

The power recovery was taken back whole ("The repair is taken back (WNS 10.304, TNS -11.9, area -0.4%)"): the
setup repair ahead of it stopped at its 10 ps margin, under the recovery's 12 ps, on output-port paths that the
recovery keeps as they are. Hold cells of the top by class (``scripts/hold_cells.tcl``): 316 on scan hops, 365 on
input ports, 1,123 on output ports, 1 into a partition and 1,720 on other paths, 3,525 in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - Release 1.0
     - ``release_fce778b``
     - ``release_752e5e9``
   * - Hold buffers
     - partition
     - 5,502 (434.4 um2)
     - 1,229 (99.8 um2)
     - 1,229 (99.8 um2)
   * -
     - top
     - 15,209 (1,268.5 um2)
     - 3,357 (262.4 um2)
     - 3,525 (276.5 um2)
   * -
     - chip
     - 59,225 (4,743.7 um2)
     - 13,189 (1,060.8 um2)
     - 13,357 (1,074.9 um2)
   * - Routed cells
     - top
     - 51,979
     - 39,445
     - 39,558
   * -
     - chip
     - 420,331
     - 373,597
     - 373,710
   * - Standard-cell area
     - top
     - 6,263.3 um2
     - 5,115.8 um2
     - 5,143.1 um2
   * -
     - chip
     - 69,938.8 um2
     - 66,059.5 um2
     - 66,086.8 um2
   * - Partition utilization, routed (placed)
     - partition
     - 60.2% (54.6%)
     - 57.7% (54.6%)
     - 57.7% (54.6%)
   * - Leakage at TT
     - top's own cells
     - 0.0616 mW
     - 0.0356 mW
     - 0.0488 mW
   * -
     - chip
     - 6.638 mW
     - 6.512 mW
     - 6.525 mW
   * - Idle over full-load standard-cell power
     - chip
     - 10.48% (10.56 of 100.75 mW)
     - 9.87% (9.516 of 96.400 mW)
     - 9.98% (9.637 of 96.562 mW)
   * - Power at peak load (estimate)
     - block
     - 521.35 mW
     - 514.31 mW
     - 514.48 mW
   * - Partitions inside their clock window at the tree stage
     - top
     - 3 of 8
     - 6 of 8 (7.2 to 15.9 ps ahead)
     - 8 of 8 (9.8 to 11.0 ps ahead)
   * - Partitions ahead of the top's flops on the routed top, FF
     - top
     - not read
     - 15.7 to 21.6 ps
     - 12.1 to 14.5 ps
   * - Setup, hold (sign-off)
     - top
     - +24.0 ps SS, +12.4 ps FF
     - +12.5 ps SS, +5.4 ps FF
     - +4.6 ps SS, +7.9 ps FF
   * - Flat timing, func
     - chip
     - +17.8 ps SS, +10.0 ps FF
     - +10.3 ps SS, +8.3 ps FF
     - +0.6 ps SS, +8.3 ps FF
   * - Worst register clock slew at TT
     - top
     - not read
     - 43.5 ps
     - 43.1 ps (limit 60)
   * - SLVT share
     - chip
     - 6.8%
     - 4.6% of 373,597 cells
     - 4.7% of 373,710 cells

No figure of the before-and-after list is worse than in release 1.0. Against ``release_fce778b`` the top's hold
cells, cells, area, leakage, idle share and peak power are slightly worse, from the power recovery that was taken
back and from the inputs that now need more padding with the partitions at the window's middle; the window
itself holds at the tree stage and on the routed top for the first time. The flat check's setup slack at SS,
+0.6 ps, is the thinnest figure of the run (``ch2_wr_ready`` into ``u_channel_2``, behind its input buffer sized
to ``HB1xp67``).

Trials after the release run, on the layout of ``win6``, sought the power recovery back:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``win7``
     - setup repair in the ECO to the recovery's 12 ps instead of 10 ps
     - 12.1 ps after it; the recovery ended at 11.1 ps on ``scan_out[391]`` and was taken back whole
   * - ``win8``
     - recovery ahead of the leaf sizing, on the route's budgets (+16.5 ps), setup repair after it
     - the recovery ended at 11.8 ps on ``pwr_sw_good`` into ``iso_en[3]/SETN`` and was taken back whole
   * - ``win9``
     - ``win8`` with the fan-out of ``pwr_sw_good`` kept out of the recovery
     - 6,303 cells resized (732 up, 1,367 down, 4,204 to another threshold voltage); flow +10.3 ps, flat func
       +10.1 ps; sign-off slack FAIL, -1.5 ps at SS on ``u_channel_4/flush_done`` through its clamp to
       ``u_power_sequencer.idle_request``, which the flow read at more than 10 ps

``win9`` shows that the recovery can run with the window's construction, but sign-off reads the partitions'
outputs through the clamps about 12 ps worse than the flow after it, so those paths need to be kept out of the
recovery too, or a larger margin there. That was not tried in this release and is left to the next one.
