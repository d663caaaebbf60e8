Release run of c50a599
======================

Release 1.2 is built from commit ``c50a599``, which adds the top's setup margin of 25 ps to the RTL mends of
``94198eb`` (run record "Park and register-port mends"). It was cloned afresh into an empty folder, with
``build/`` linked to an empty cache folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran with an empty
environment apart from ``HOME`` and ``PATH`` (started 2026-12-22 21:32 UTC, finished 23:54 UTC, 142 minutes).
In the same clone each level was then given ``signoff run --release``, the partition first. The run is called
``release_c50a599`` in the other records and in the integration notes. Its final DEFs are byte for byte those
of trial ``fix5`` (top) and of ``release_752e5e9`` (partition).

Verdicts of make signoff
------------------------

The verdict table (``build/signoff/verdicts.txt``)::

    partition_layout         PASS    295 s
    top_layout               PASS    457 s
    signoff_ecc_channel      PASS   1951 s  SIGNOFF PASS ecc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fau
    signoff_ecc_merge        PASS   3302 s  SIGNOFF PASS ecc_merge: 29 passed; not applicable: frozen, antenna, rebuilt, faults, recor
    handoff                  PASS     81 s  handoff: failed as expected: handoff: FAIL ecc_merge/ecc_merge_TT.lib is empty
    scan_shift_top           PASS     40 s  scan_trace_top: failed as expected: scan_chains: FAIL chain 323 is broken after 115 flops
    flat_timing_func         PASS     83 s  flat: no negative slack at SS
    flat_timing_func_sw_off  PASS     75 s  flat: no negative slack at SS
    flat_timing_shift        PASS     76 s  flat: no negative slack at SS
    flat_timing_fault        PASS     79 s
    isolation                PASS     31 s
    reset                    PASS     30 s
    test_mode                PASS      2 s
    idle_power               PASS   2025 s  idle_power: failed as expected: idle_power: FAIL: idle standard-cell power is 100.35% of f
    targets                  PASS      4 s
    finished 2026-12-22 23:54 UTC
    make signoff: PASS

Report lines of the top::

    slack       setup/func/SS 0.007252 ns, u_channel_4/req_ready to gen_port[1].u_ingress.skid_data[124]$_DFFE_PP_/D
                output_setup/func/SS 0.085568 ns, u_power_sequencer.idle_request$_SDFF_PP0_/QN to pwr_sw_idle
                hold/func/FF 0.009727 ns, gen_port[1].u_ingress.skid_addr[33]$_DFFE_PP_/QN to
                gen_channel[4].u_transport.data[172]$_DFFE_PP_/SI
    electrical  slew/func/SS: 0 pins over; worst rebuffer12295/A 0.2115 ns (at most 0.32)
    clocks      slew/func/TT 47.814 ps (at most 60), gen_port[0].u_response.error_mask[9]$_SDFF_PP0_/CLK
                port_skew/func/SS/clk 0.019232 ns (at most 0.05); 0 of 1642 port registers over
    power       515.5 mW on the run test=workload, mode func, corner TT; leakage of the top's own cells 0.0618 mW
    ir          drop/VDD_AO 1.6593 %, drop/VDD_SW 1.9311 %, drop/VSS 1.8467 % (at most 2)
    mutants     27 of 30 caught, control 18 of 20
    drc         deck ran 258 rules on 337 of 1682 windows; 359971 markers in 16 rules that stock blocks
                break too, not judged

Sign-off of the partition (``ecc_channel``): 28 checks pass, with the figures of ``release_752e5e9``: setup
+13.9 ps at SS, hold +7.1 ps at FF, IR 0.317% VDD and 0.296% VSS, 62.14 mW, leakage 0.810 mW, mutants 28 of 30.

Own checks::

    flat: ss setup 10.3 ps (func and func_sw_off), 222.6 ps (shift, 10 ns); ff hold 8.3 ps in every mode
    idle: 4980.0 to 6480.0 ns, standard cells 9.468 mW (clock network 3.296 mW, other 6.172 mW)
    load: 1462.0 to 4462.0 ns, standard cells 97.552 mW (clock network 30.889 mW, other 66.664 mW)
    idle/full load 9.71% (limit 15%)
    pass  static_ir_1p25/VDD_AO: 2.471% at 1.25x load (1.659% top + 0.317% partition, at most 3.0%)
    pass  static_ir_1p25/VDD_SW: 2.810% at 1.25x load (1.931% top + 0.317% partition, at most 3.0%)
    pass  static_ir_1p25/VSS: 2.678% at 1.25x load (1.847% top + 0.296% partition, at most 3.0%)
    pass  slvt_share: 5.2% of 376034 cells (top 10.1%, partition 4.6%; at most 32.0%)
    pass  channel_width: 9.936 to 9.936 um between partitions (at most 12.0 um)
    pass  partition_utilization: 54.6% placed (target 54 +- 1%), 57.7% routed

The layout flow's final report of the top gives +22.2 ps setup at SS and +10.2 ps hold at FF, against
sign-off's +7.3 and +9.7 ps. At the tree stage the eight partitions led the top's flops by 9.7 to 10.7 ps at FF,
all inside their window. Hold cells (``scripts/hold_cells.tcl`` on the final DEF of the release clone): 4,898
(378.0 um2) in the top, 14,730 in the chip with the partition's 1,229. The top's power recovery was taken back
whole (ECO log: "The repair is taken back (WNS 25.751, TNS -1.7, area -1.2%)").

Release bars
------------

After the recorded run, ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` in the same
clone applied the release bars, under which an open item fails, and compared each figure with the record::

    ecc_channel (23:54 to 00:22 UTC)
    PASS  record       21 of 21 items passed
    SIGNOFF PASS ecc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    ecc_merge (00:22 to 01:13 UTC)
    PASS  record       23 of 23 items passed
    SIGNOFF PASS ecc_merge: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's bars report the same setup and hold figures as the recorded run (+7.3 and +9.7 ps).

What was not checked
--------------------

* Antenna: the kit has no antenna rules.
* DRC ran on 337 of the top's 1,682 windows and 36 of the partition's 175. 359,971 markers in the top and
  16,504 in the partition, in rules that the kit's own blocks also break, were not judged.
* The register files have typical timing views only, and their power is the Liberty's plus 2 mW each, so
  every figure through them is an estimate.
* The three SPEF files of each level are one extraction, since the kit's rules hold one corner.
* ``make report-port-offsets`` was not run on this layout.
* The release run ran the testbench of ``c50a599``. The two additions of commit ``9bc2bdd`` (two more phases
  of the 4-cycle reset sweep, the draining check) ran in the simulator on the same RTL, not in this sign-off.

Release run of 752e5e9
======================

Release 1.1 is now built from commit ``752e5e9``. It adds to ``fce778b`` the partition clock branch set by a
vernier, the clamp wires held during setup repair, the leaf sizing keyed by the database's names with a setup
repair on the budgets read again, and final stages at both levels that read the constraints again after the
extracted wires (run record "Hold recovery for release 1.1", Partition clock window by construction). It was
cloned afresh into an empty folder, with ``build/`` linked to an empty cache folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran with an empty environment apart from ``HOME`` and ``PATH`` (started 2026-12-21
23:26 UTC, finished 2026-12-22 01:30 UTC, 124 minutes). In the same clone each level was then given ``signoff run
--release``, the partition first. The run is called ``release_752e5e9`` in the other records and in the
integration notes. Its final DEFs are byte for byte those of trial ``win6`` (top) and of ``release_fce778b``
(partition).

Verdicts of make signoff
------------------------

The verdict table (``build/signoff/verdicts.txt``)::

    partition_layout         PASS    304 s
    top_layout               PASS    419 s
    signoff_ecc_channel      PASS   1691 s  SIGNOFF PASS ecc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fau
    signoff_ecc_merge        PASS   2993 s  SIGNOFF PASS ecc_merge: 29 passed; not applicable: frozen, antenna, rebuilt, faults, recor
    handoff                  PASS     64 s  handoff: failed as expected: handoff: FAIL ecc_merge/ecc_merge_TT.lib is empty
    scan_shift_top           PASS     38 s  scan_trace_top: failed as expected: scan_chains: FAIL chain 323 is broken after 115 flops
    flat_timing_func         PASS     68 s  flat: no negative slack at SS
    flat_timing_func_sw_off  PASS     67 s  flat: no negative slack at SS
    flat_timing_shift        PASS     64 s  flat: no negative slack at SS
    flat_timing_fault        PASS     63 s
    isolation                PASS     26 s
    reset                    PASS     26 s
    test_mode                PASS      1 s
    idle_power               PASS   1606 s  idle_power: failed as expected: idle_power: FAIL: idle standard-cell power is 100.35% of f
    targets                  PASS      4 s
    finished 2026-12-22 01:30 UTC
    make signoff: PASS

Sign-off of the top, by check (``ecc_merge``)::

    PASS  lock, placement, size, structure, design, grid, crossings, equiv, macros, rtl, parasitics,
          electrical (19 of 19), slack (63 of 63), corners, bench, gatesim, coverage, power, routing, ir, lvs,
          mutants, exceptions, clocks (24 of 24), constrained, sdc, drc, levels, goals
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules), faults, record

Report lines::

    slack       setup/func/SS 0.004624 ns, ch2_wr_ready to u_channel_2/wr_ready
                output_setup/func/SS 0.044978 ns, u_power_sequencer.iso_en[3]$_DFF_PP1_/QN to scan_out[427]
                hold/func/FF 0.007874 ns, ch6_rsp_data[45] to u_channel_6/rsp_data[45]
    electrical  slew/func/SS: 0 pins over; worst load_slew11430/A 0.2035 ns (at most 0.32)
    clocks      slew/func/TT 43.088 ps (at most 60), gen_channel[4].u_transport.data[198]$_DFFE_PP_/CLK
                port_skew/func/FF/clk 0.029985 ns (at most 0.05), u_power_sequencer.iso_en[3]$_DFF_PP1_/CLK
                at 0.3326, mean 0.3026; 0 of 1642 port registers over
    power       514.5 mW on the run test=workload, mode func, corner TT; leakage of the top's own cells 0.0488 mW
    ir          drop/VDD_AO 1.6593 %, drop/VDD_SW 1.9311 %, drop/VSS 1.8469 % (at most 2)
    drc         deck ran 258 rules on 337 of 1682 windows; 358371 markers in 17 rules that stock blocks
                break too, not judged; 0 others

Sign-off of the partition (``ecc_channel``): 28 checks pass, with the figures of ``release_fce778b``: setup +13.9
ps at SS, hold +7.1 ps at FF, IR 0.317% VDD and 0.296% VSS, 62.14 mW, leakage 0.810 mW, worst slew 267.9 ps.

Own checks::

    scan_chains: 458 chains, 104825 flops, lengths 79 to 230
    flat: ss setup 0.6 ps (func and func_sw_off, on ch2_wr_ready into u_channel_2), 353.8 ps (shift, 10 ns);
          ff hold 8.3 ps in every mode
    idle: 4980.0 to 6480.0 ns, standard cells 9.637 mW (clock network 3.495 mW, other 6.142 mW)
    load: 1462.0 to 4462.0 ns, standard cells 96.562 mW (clock network 31.087 mW, other 65.474 mW)
    idle/full load 9.98% (limit 15%)
    pass  static_ir_1p25/VDD_AO: 2.471% at 1.25x load (1.659% top + 0.317% partition, at most 3.0%)
    pass  static_ir_1p25/VDD_SW: 2.810% at 1.25x load (1.931% top + 0.317% partition, at most 3.0%)
    pass  static_ir_1p25/VSS: 2.678% at 1.25x load (1.847% top + 0.296% partition, at most 3.0%)
    pass  slvt_share: 4.7% of 373710 cells (top 5.8%, partition 4.6%; at most 32.0%)
    pass  channel_width: 9.936 to 9.936 um between partitions (at most 12.0 um)
    pass  partition_utilization: 54.6% placed (target 54 +- 1%), 57.7% routed

The layout flow's final report of the top, which now reads the constraints after the extracted wires, gives
+1.7 ps setup at SS and +11.1 ps hold at FF, against sign-off's +4.6 and +7.9 ps. The partition's final report
gives +10.3 ps setup and +7.2 ps hold at FF, against sign-off's +13.9 and +7.1 ps. At the tree stage the eight
partitions led the top's flops by 9.8 to 11.0 ps at FF (``partition_clocks.rpt``), all inside their window, and
``make report-port-offsets`` in the trial folder of ``win5``, whose final DEFs are identical, gave 12.1 to 14.5 ps on the
routed top, with the earliest data 26.6 ps after the partitions' flops at the channel inputs and 55.9 ps at the
request inputs.

Hold cells (``scripts/hold_cells.tcl`` on the final DEFs): 1,229 (99.8 um2) in the partition and 3,525
(276.5 um2) in the top, 13,357 in the chip.

The top's power recovery was taken back whole by the router in this run (ECO log: "The repair is taken back (WNS
10.304, TNS -11.9, area -0.4%)"), since the setup repair ahead of it left the output ports' paths, which the
recovery keeps as they are, under its 12 ps margin. The top's own leakage is 0.0488 mW against 0.0356 mW in
``release_fce778b`` (0.0616 mW in 1.0), and its SLVT share 5.8% against 4.3%. Trials ``win7`` to ``win9`` are
recorded under Partition clock window by construction in the run record of the hold recovery; the last of them
recovered 6,303 cells but failed sign-off setup by 1.5 ps, and no further attempt fitted in this release.

Release bars
------------

After the recorded run, ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` in the same
clone applied the release bars, under which an open item fails, and compared each figure with the record::

    ecc_channel (01:30 to 01:53 UTC)
    PASS  record       21 of 21 items passed
    SIGNOFF PASS ecc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    ecc_merge (01:53 to 02:46 UTC)
    PASS  record       23 of 23 items passed
    SIGNOFF PASS ecc_merge: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and the same setup and hold figures as the recorded run (+13.9 and
+7.1 ps for the partition, +4.6 and +7.9 ps for the top).

What was not checked
--------------------

* Antenna: the kit has no antenna rules.
* DRC ran on 337 of the top's 1,682 windows and 36 of the partition's 175. 358,371 markers in the top and
  16,504 in the partition, in rules that the kit's own blocks also break, were not judged.
* The register files have typical timing views only, and their power is the Liberty's plus 2 mW each, so
  every figure through them is an estimate.
* The three SPEF files of each level are one extraction, since the kit's rules hold one corner.
* ``make report-port-offsets`` and ``scripts/hold_cells.tcl`` ran in the trial folders, on final DEFs that are
  byte for byte those of this run, not in the release clone.

Release run of fce778b
======================

Release 1.1 is built from commit ``fce778b``, which adds the sizing of the top's clock leaves in its ECO (run
record "Hold recovery for release 1.1", Clock leaf buffers) to ``8ee64cb``. It was cloned afresh into an empty
folder, with ``build/`` linked to an empty cache folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran with an
empty environment apart from ``HOME`` and ``PATH`` (started 2026-12-21 18:40 UTC, finished 20:41 UTC, 121
minutes). In the same clone each level was then given ``signoff run --release``, the partition first. The run is
called ``release_fce778b`` in the other records and in the integration notes. Its final DEFs are byte for byte
those of trial ``tree8`` (top) and of ``release_8ee64cb`` (partition).

Verdicts of make signoff
------------------------

The verdict table (``build/signoff/verdicts.txt``)::

    partition_layout         PASS    257 s
    top_layout               PASS    274 s
    signoff_ecc_channel      PASS   1504 s  SIGNOFF PASS ecc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fau
    signoff_ecc_merge        PASS   3044 s  SIGNOFF PASS ecc_merge: 29 passed; not applicable: frozen, antenna, rebuilt, faults, recor
    handoff                  PASS     54 s  handoff: failed as expected: handoff: FAIL ecc_merge/ecc_merge_TT.lib is empty
    scan_shift_top           PASS     26 s  scan_trace_top: failed as expected: scan_chains: FAIL chain 323 is broken after 115 flops
    flat_timing_func         PASS     53 s  flat: no negative slack at SS
    flat_timing_func_sw_off  PASS     51 s  flat: no negative slack at SS
    flat_timing_shift        PASS     66 s  flat: no negative slack at SS
    flat_timing_fault        PASS     74 s
    isolation                PASS     34 s
    reset                    PASS     34 s
    test_mode                PASS      2 s
    idle_power               PASS   1784 s  idle_power: failed as expected: idle_power: FAIL: idle standard-cell power is 100.36% of f
    targets                  PASS      4 s
    make signoff: PASS

Sign-off of the top, by check (``ecc_merge``)::

    PASS  lock, placement, size, structure, design, equiv, crossings, grid, parasitics, electrical (19 of 19),
          slack (63 of 63), corners, macros, rtl, bench, gatesim, coverage, power, routing, lvs, ir, mutants,
          clocks (24 of 24), exceptions, constrained, sdc, drc, levels, goals
    N/A   frozen, antenna (the kit has no antenna rules), rebuilt, faults, record

Report lines::

    slack       setup/func/SS 0.012472 ns, scan_in[440] to gen_channel[2].u_transport.data[9]$_DFFE_PP_/SI
                output_setup/func/SS 0.061211 ns, u_power_sequencer.idle_request$_SDFF_PP0_/QN to pwr_sw_idle
                hold/func/FF 0.00536 ns, ch0_rsp_data[78] to u_channel_0/rsp_data[78]
    electrical  slew/func/SS: 0 pins over; worst rebuffer806/A 0.201 ns (at most 0.32)
    clocks      slew/func/TT 43.538 ps (at most 60), gen_channel[7].u_transport.strb[19]$_DFFE_PP_/CLK
                port_skew/func/SS/clk 0.024631 ns (at most 0.05), u_power_sequencer.iso_en[1]$_DFF_PP1_/CLK
                at 0.4693, mean 0.4939; 0 of 1642 port registers over
    power       514.3 mW on the run test=workload, mode func, corner TT; leakage of the top's own cells 0.0356 mW
    ir          drop/VDD_AO 1.6593 %, drop/VDD_SW 1.9311 %, drop/VSS 1.8469 % (at most 2)
    drc         deck ran 258 rules on 337 of 1682 windows; 359307 markers in 16 rules that stock blocks
                break too, not judged; 0 others

Sign-off of the partition (``ecc_channel``): 28 checks pass, with the figures of ``release_d1bb329`` and
``release_8ee64cb``: setup +13.9 ps at SS, hold +7.1 ps at FF, IR 0.317% VDD and 0.296% VSS, 62.14 mW, leakage
0.810 mW, worst slew 267.9 ps.

Own checks::

    scan_chains: 458 chains, 104825 flops, lengths 79 to 230
    flat: ss setup 10.3 ps (func), 10.3 ps (func_sw_off), 29.4 ps (shift, 10 ns); ff hold 8.3 ps in every mode
    idle: 4980.0 to 6480.0 ns, standard cells 9.516 mW (clock network 3.393 mW, other 6.123 mW)
    load: 1462.0 to 4462.0 ns, standard cells 96.400 mW (clock network 30.985 mW, other 65.414 mW)
    idle/full load 9.87% (limit 15%)
    pass  static_ir_1p25/VDD_AO: 2.471% at 1.25x load (1.659% top + 0.317% partition, at most 3.0%)
    pass  static_ir_1p25/VDD_SW: 2.810% at 1.25x load (1.931% top + 0.317% partition, at most 3.0%)
    pass  static_ir_1p25/VSS: 2.678% at 1.25x load (1.847% top + 0.296% partition, at most 3.0%)
    pass  slvt_share: 4.6% of 373597 cells (top 4.3%, partition 4.6%; at most 32.0%)
    pass  channel_width: 9.936 to 9.936 um between partitions (at most 12.0 um)
    pass  partition_utilization: 54.6% placed (target 54 +- 1%), 57.7% routed

The layout flow's own final report of the top reads setup +0.3 ps at SS on ``pwr_sw_idle``, against +61.2 ps in
sign-off's list of output paths and +11.7 ps in the flat check. Its hold figure at FF is +5.1 ps against
sign-off's +5.4 ps. The gap to the flat check is traced below (Trace of the final report's output setup); the
gap to sign-off's figure was not traced.

Hold cells (``scripts/hold_cells.tcl`` on the final DEFs): 1,229 (99.8 um2) in the partition and 3,357
(262.4 um2) in the top, 13,189 in the chip; the top's 94 more than in ``release_8ee64cb`` come from the ECO's hold
repair after the leaves were sized. ``make report-port-offsets`` on the same layouts (in the trial folder of
``tree8``, whose DEFs are identical) gave the partitions' flops 15.7 to 21.6 ps ahead of the top's flops at FF,
with the earliest data 24.1 ps after them at the channel inputs and 62.4 ps at the request inputs.

Trace of the final report's output setup
----------------------------------------

Run ``probe_budget_reference``: ``scripts/budget_reference.tcl`` in four sessions of the layout tool on this
run's routed top (``final.odb``, ``final.spef``, the partition's views of this run, the functional
constraints), each printing the register that the output budgets count from and the setup path to
``pwr_sw_idle`` at SS. The launch is ``u_power_sequencer.idle_request`` with its clock at 511.9 ps in every
session; only the budget's reference register changes::

    session                                        reference register                     its clock   reconvergence   slack
    ss and ff, constraints before the wires,       gen_channel[6].u_transport.strb[16]     1446.9 ps     10.7 ps      +0.3 ps
      flow's reference (the final stage)
    ss and ff, wires before the constraints,       gen_channel[3].u_transport.data[192]    1458.2 ps     10.7 ps     +11.6 ps
      flow's reference (as the ECO stage reads)
    ss alone, wires first, sign-off's helper       gen_channel[3].u_transport.data[158]    1458.3 ps     10.7 ps     +11.7 ps
    ss and ff, wires first, sign-off's helper      gen_channel[6].u_transport.data[88]     1457.1 ps     38.3 ps     +38.1 ps

The first session reproduces the final report. The final stage reads its constraints when it opens the routed
database, before the wires are extracted, so the reference register is chosen on clock arrivals without wire
delay: ``strb[16]`` was then 1.68 ps from the mean at FF and 3.16 ps ahead of it at SS, and once the extracted
wires are read its clock reaches it 11.3 ps earlier at SS than that of the register that the same rule picks on
the extracted tree. With the wires read first, the flow's rule gives +11.6 ps, within 0.1 ps of a one-corner
session with sign-off's own helper and of the flat check. The final report is therefore 11.4 ps pessimistic on
this path. The ECO stage reads the constraints again after its extraction, in the order of the second session. The remedy, to
read the constraints again after the extraction in the final stage of both levels, changes no layout and was
not made in release 1.1, so that the released commit stays the signed-off one. The partition's final stage
reads its constraints in the same order and was not probed.

The last session shows how much the choice of register alone moves this figure: a reference that shares more of
the launch register's clock path earns 38.3 ps of clock reconvergence credit. Sign-off's +61.2 ps comes from its
own extraction and sessions, which are not examined here.

Timing views and the corrected tool notes
-----------------------------------------

The sign-off command's notes on closing (version 1.6d) now ask for a partition's timing view to be written in a
session of its own for each corner, since with several corners loaded the fast view gets the slow corner's
clock-to-output and hides hold misses at the top. The hand-off and the layout flow already write each view in a
session of one corner, from constraints without a driving cell on the ports. The views of this run read as
such: over the 409 outputs of ``ecc_channel`` with a clock-to-output arc, the first entry of the rise table
spans 354.4 to 560.5 ps in the SS view, 261.2 to 390.2 ps in the TT view and 207.3 to 294.4 ps in the FF view
(read from the hand-off's Liberty files of this run). No row of ``signoff/pending`` names the tool, so none was
tried again.

Release bars
------------

After the recorded run, ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` in the same
clone applied the release bars, under which an open item fails, and compared each figure with the record::

    ecc_channel (20:41 to 21:06 UTC)
    PASS  record       21 of 21 items passed
    SIGNOFF PASS ecc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    ecc_merge (21:06 to 21:50 UTC)
    PASS  record       23 of 23 items passed
    SIGNOFF PASS ecc_merge: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and the same setup and hold figures as the recorded run (+13.9 and
+7.1 ps for the partition, +12.5 and +5.4 ps for the top).

What was not checked
--------------------

* Antenna: the kit has no antenna rules.
* DRC ran on 337 of the top's 1,682 windows and 36 of the partition's 175. 359,307 markers in the top and
  16,504 in the partition, in rules that the kit's own blocks also break, were not judged.
* The register files have typical timing views only, and their power is the Liberty's plus 2 mW each, so
  every figure through them is an estimate.
* The three SPEF files of each level are one extraction, since the kit's rules hold one corner.


Release run of 8ee64cb
======================

Release 1.1 is built from commit ``8ee64cb``, which adds the top's power recovery (run record "Hold recovery for
release 1.1", Power recovery at the top) to ``d1bb329``. We cloned it afresh into an empty folder, linked
``build/`` to an empty cache folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` with an empty environment
apart from ``HOME`` and ``PATH`` (started 2026-12-21 11:56 UTC, finished 14:10 UTC, 134 minutes, with a trial
build of the top and its idle check running beside it for the first 40 minutes). In the same clone we then gave
each level ``signoff run --release``, the partition first. The run is called ``release_8ee64cb`` in the other
records and in the integration notes.

Verdicts of make signoff
------------------------

The verdict table (``build/signoff/verdicts.txt``)::

    partition_layout         PASS    293 s
    top_layout               PASS    359 s
    signoff_ecc_channel      PASS   1658 s  SIGNOFF PASS ecc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fau...
    signoff_ecc_merge        PASS   3285 s  SIGNOFF PASS ecc_merge: 29 passed; not applicable: frozen, antenna, rebuilt, faults, recor...
    handoff                  PASS     92 s  handoff: failed as expected: handoff: FAIL ecc_merge/ecc_merge_TT.lib is empty
    scan_shift_top           PASS     42 s  scan_trace_top: failed as expected: scan_chains: FAIL chain 323 is broken after 115 flops
    flat_timing_func         PASS     73 s  flat: no negative slack at SS
    flat_timing_func_sw_off  PASS     73 s  flat: no negative slack at SS
    flat_timing_shift        PASS     77 s  flat: no negative slack at SS
    flat_timing_fault        PASS     76 s
    isolation                PASS     44 s
    reset                    PASS     31 s
    test_mode                PASS      1 s
    idle_power               PASS   1963 s  idle_power: failed as expected: idle_power: FAIL: idle standard-cell power is 100.35% of f...
    targets                  PASS      6 s
    make signoff: PASS

Sign-off of the top, by check (``ecc_merge``)::

    PASS  lock, placement, size, structure, design, equiv, crossings, grid, parasitics, electrical (19 of 19),
          slack (63 of 63), corners, macros, rtl, bench, gatesim, coverage, power, routing, lvs, ir, mutants,
          clocks, exceptions, constrained, sdc, drc, levels, goals
    N/A   frozen, antenna (the kit has no antenna rules), rebuilt, faults, record

Report lines::

    slack       setup/func/SS 0.016331 ns, u_channel_0/req_ready to gen_port[1].u_ingress.out_strb[20]$_DFFE_PP_/D
                hold/func/FF 0.004109 ns, ch0_rsp_data[15] to u_channel_0/rsp_data[15]
    electrical  slew/func/SS: 0 pins over; worst rebuffer806/A 0.2009 ns (at most 0.32)
    clocks      port_skew/func/SS/clk 0.027245 ns (at most 0.05), gen_port[1].u_response.slot_id[37]$_DFFE_PP_/CLK
                at 0.5175, mean 0.4903; 0 of 1642 port registers over
    power       515.3 mW on the run test=workload, mode func, corner TT; leakage of the top's own cells 0.0379 mW
    ir          drop/VDD_AO 1.6593 %, drop/VDD_SW 1.9311 %, drop/VSS 1.8469 % (at most 2)
    drc         deck ran 258 rules on 337 of 1682 windows; 359293 markers in 16 rules that stock blocks
                break too, not judged; 0 others

Sign-off of the partition (``ecc_channel``): 28 checks pass, with the figures of ``release_d1bb329``: setup
+13.9 ps at SS, hold +7.1 ps at FF, IR 0.317% VDD and 0.296% VSS, 62.14 mW, leakage 0.810 mW, worst slew
267.9 ps.

Own checks::

    scan_chains: 458 chains, 104825 flops, lengths 79 to 230
    flat: ss setup 6.6 ps (func), 6.6 ps (func_sw_off), 27.0 ps (shift, 10 ns); ff hold 7.8 ps in every mode
    idle: 4980.0 to 6480.0 ns, standard cells 10.465 mW (clock network 4.319 mW, other 6.146 mW)
    load: 1462.0 to 4462.0 ns, standard cells 97.379 mW (clock network 31.926 mW, other 65.454 mW)
    idle/full load 10.75% (limit 15%)
    pass  static_ir_1p25/VDD_AO: 2.471% at 1.25x load (1.659% top + 0.317% partition, at most 3.0%)
    pass  static_ir_1p25/VDD_SW: 2.810% at 1.25x load (1.931% top + 0.317% partition, at most 3.0%)
    pass  static_ir_1p25/VSS: 2.678% at 1.25x load (1.847% top + 0.296% partition, at most 3.0%)
    pass  slvt_share: 4.6% of 373503 cells (top 4.5%, partition 4.6%; at most 32.0%)
    pass  channel_width: 9.936 to 9.936 um between partitions (at most 12.0 um)
    pass  partition_utilization: 54.6% placed (target 54 +- 1%), 57.7% routed

Hold cells (``scripts/hold_cells.tcl`` on the final DEFs): 1,229 (99.8 um2) in the partition and 3,263
(257.0 um2) in the top, 13,095 in the chip. ``make report-port-offsets`` in the same clone gave the partitions'
flops 14.6 to 20.6 ps ahead of the top's flops at FF, with the earliest data 32.1 ps after them at the channel
inputs and 57.0 ps at the request inputs.

Release bars
------------

After the recorded run, ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` in the same
clone applied the release bars, under which an open item fails, and compared each figure with the record::

    ecc_channel (14:13 to 14:47 UTC)
    PASS  record       21 of 21 items passed
    SIGNOFF PASS ecc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    ecc_merge (14:47 to 15:38 UTC)
    PASS  record       23 of 23 items passed
    SIGNOFF PASS ecc_merge: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and the same setup and hold figures as the recorded run (+13.9 and
+7.1 ps for the partition, +16.3 and +4.1 ps for the top). A CI rehearsal (``.ci/run`` on a clean clone of
``1e02002``, which holds the flow of ``8ee64cb``, with an empty ``HOME``) ran beside the partition's bars and
passed in 32 minutes.

What was not checked
--------------------

* Antenna: the kit has no antenna rules.
* DRC ran on 337 of the top's 1,682 windows and 36 of the partition's 175. 359,293 markers in the top and
  16,504 in the partition, in rules that the kit's own blocks also break, were not judged.
* The register files have typical timing views only, and their power is the Liberty's plus 2 mW each, so
  every figure through them is an estimate.
* The three SPEF files of each level are one extraction, since the kit's rules hold one corner.


Release run of d1bb329
======================

Release 1.1 is built from commit ``d1bb329``. We cloned it afresh into an empty folder, linked ``build/`` to an
empty cache folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` with an empty environment apart from
``HOME`` and ``PATH`` (started 2026-12-21 08:37 UTC, finished 10:01 UTC, 84 minutes). In the same clone we then
gave each level ``signoff run --release``, the partition first. The run is called ``release_d1bb329`` in the
other records and in the integration notes. The hold recovery that led to it is recorded in "Hold recovery for
release 1.1".

Verdicts of make signoff
------------------------

The verdict table (``build/signoff/verdicts.txt``)::

    partition_layout         PASS    186 s
    top_layout               PASS    183 s
    signoff_ecc_channel      PASS    958 s  SIGNOFF PASS ecc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fau...
    signoff_ecc_merge        PASS   2004 s  SIGNOFF PASS ecc_merge: 29 passed; not applicable: frozen, antenna, rebuilt, faults, recor...
    handoff                  PASS     43 s  handoff: failed as expected: handoff: FAIL ecc_merge/ecc_merge_TT.lib is empty
    scan_shift_top           PASS     27 s  scan_trace_top: failed as expected: scan_chains: FAIL chain 323 is broken after 115 flops
    flat_timing_func         PASS     50 s  flat: no negative slack at SS
    flat_timing_func_sw_off  PASS     48 s  flat: no negative slack at SS
    flat_timing_shift        PASS     51 s  flat: no negative slack at SS
    flat_timing_fault        PASS     59 s
    isolation                PASS     17 s
    reset                    PASS     25 s
    test_mode                PASS      1 s
    idle_power               PASS   1433 s  idle_power: failed as expected: idle_power: FAIL: idle standard-cell power is 100.35% of f...
    targets                  PASS      4 s
    make signoff: PASS

The flat timing steps now run one session at SS and one at FF, and each must end without negative slack; the
table shows the first line of each step.

Sign-off of the top, by check (``ecc_merge``)::

    PASS  lock, placement, size, structure, design, equiv, crossings, grid, parasitics, electrical (19 of 19),
          slack (63 of 63), corners, macros, rtl, bench, gatesim, coverage, power, routing, lvs, ir, mutants,
          clocks (24 of 24), exceptions, constrained, sdc, drc, levels, goals
    N/A   frozen, antenna (the kit has no antenna rules), rebuilt, faults, record

Report lines::

    slack       worst setup +8.9 ps at SS (u_channel_0/req_ready to gen_port[0].u_ingress.skid_data[161]),
                worst hold +2.9 ps at FF (noc1_id[4] to gen_port[1].u_response.slot_id[52])
    electrical  slew/func/SS: 0 pins over; worst rebuffer806/A 0.2022 ns (at most 0.32)
    clocks      port_skew/func/SS/clk 0.02732 ns (at most 0.05), gen_port[1].u_response.slot_id[37]$_DFFE_PP_/CLK
                at 0.5175, mean 0.4902; 0 of 1642 port registers over
    ir          drop/VDD_AO 1.6593 %, drop/VDD_SW 1.9311 %, drop/VSS 1.8469 % (at most 2)
    drc         deck ran 258 rules on 337 of 1682 windows; 359279 markers in 16 rules that stock blocks
                break too, not judged; 0 others

Sign-off of the partition (``ecc_channel``): 28 checks pass, with setup +13.9 ps at SS, hold +7.1 ps at FF
(+13.8 ps at TT, +20.4 ps at SS), IR 0.317% VDD and 0.296% VSS, 62.14 mW, worst slew 267.9 ps, and port
registers within 28.7 ps of the mean.

Own checks::

    scan_chains: 458 chains, 104825 flops, lengths 79 to 230
    flat: ss setup 6.6 ps (func), 6.6 ps (func_sw_off), 414.1 ps (shift, 10 ns); ff hold 7.4 ps in every mode
    idle_power: idle/full load 10.75% (limit 15%)
    pass  static_ir_1p25/VDD_AO: 2.471% at 1.25x load (1.659% top + 0.317% partition, at most 3.0%)
    pass  static_ir_1p25/VDD_SW: 2.810% at 1.25x load (1.931% top + 0.317% partition, at most 3.0%)
    pass  static_ir_1p25/VSS: 2.678% at 1.25x load (1.847% top + 0.296% partition, at most 3.0%)
    pass  slvt_share: 4.9% of 373513 cells (top 7.7%, partition 4.6%; at most 32.0%)
    pass  channel_width: 9.936 to 9.936 um between partitions (at most 12.0 um)
    pass  partition_utilization: 54.6% placed (target 54 +- 1%), 57.7% routed

The layouts are the same as those of the trial run ``int8`` in the main build (identical final DEFs at both
levels).

Release bars
------------

After the recorded run, ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` in the same
clone applied the release bars, under which an open item fails, and compared each figure with the record::

    ecc_channel (10:04 to 10:23 UTC)
    PASS  record       21 of 21 items passed
    SIGNOFF PASS ecc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    ecc_merge (10:23 to 10:56 UTC)
    PASS  record       23 of 23 items passed
    SIGNOFF PASS ecc_merge: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and the same setup and hold figures as the recorded run (+13.9 and
+7.1 ps for the partition, +8.9 and +2.9 ps for the top). A CI rehearsal (``.ci/run`` on a clean clone of
``d1bb329`` with an empty ``HOME``) ran at the same time and passed in 21 min 56 s.

Hand-off views
--------------

``make handoff`` wrote the same 32 views as for release 1.0, each listed in its manifest with size and checksum.
The GDS files are 70.4 MB (partition) and 139.3 MB (top), the Liberty views 2.94 to 2.99 MB and 16.84 to
17.39 MB, the SPEF files 67.0 MB and 88.3 MB each, the scan chain tables 0.85 MB and 8.41 MB. As in 1.0 the
manifest gives the commit as ``d1bb329-dirty``, because the recorded sign-off of the partition had already
written its figures into ``runs/signoff.csv`` of the clone when the views were made.

What was not checked
--------------------

* Antenna: the kit has no antenna rules.
* DRC ran on 337 of the top's 1,682 windows and 36 of the partition's 175. 359,279 markers in the top and
  16,504 in the partition, in rules that the kit's own blocks also break, were not judged.
* The register files have typical timing views only, and their power is the Liberty's plus 2 mW each, so
  every figure through them is an estimate.
* The three SPEF files of each level are one extraction, since the kit's rules hold one corner.


Release run of e081a94
======================

Release 1.0 is built from commit ``e081a94``. We cloned it afresh into an empty folder, linked ``build/`` to
an empty cache folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` (started 2026-12-20 23:58 UTC,
finished 2026-12-21 01:27 UTC, 89 minutes). In the same clone we then gave each level
``signoff run --release``, the partition first. The run is called ``release_e081a94`` in the other records
and in the integration notes.

Verdicts of make signoff
------------------------

The verdict table (``build/signoff/verdicts.txt``)::

    partition_layout         PASS    174 s
    top_layout               PASS    249 s
    signoff_ecc_channel      PASS   1094 s  SIGNOFF PASS ecc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fau...
    signoff_ecc_merge        PASS   2100 s  SIGNOFF PASS ecc_merge: 29 passed; not applicable: frozen, antenna, rebuilt, faults, recor...
    handoff                  PASS     56 s  handoff: failed as expected: handoff: FAIL ecc_merge/ecc_merge_TT.lib is empty
    scan_shift_top           PASS     30 s  scan_trace_top: failed as expected: scan_chains: FAIL chain 323 is broken after 115 flops
    flat_timing_func         PASS     49 s  flat: no negative slack at SS or FF
    flat_timing_func_sw_off  PASS     37 s  flat: no negative slack at SS or FF
    flat_timing_shift        PASS     41 s  flat: no negative slack at SS or FF
    flat_timing_fault        PASS     48 s
    isolation                PASS     27 s
    reset                    PASS     34 s
    test_mode                PASS      3 s
    idle_power               PASS   1416 s  idle_power: failed as expected: idle_power: FAIL: idle standard-cell power is 100.35% of f...
    targets                  PASS      4 s
    make signoff: PASS

Each own check's step also runs its planted bad input, which must fail (the "failed as expected" lines).

Sign-off of the top, by check (``ecc_merge``)::

    PASS  placement    4 of 4 items passed        PASS  macros       7 of 7 items passed
    PASS  size         2 of 2 items passed        PASS  coverage     3 of 3 items passed
    PASS  structure    7 of 7 items passed        PASS  gatesim      12 of 12 items passed
    PASS  design       14 of 14 items passed      PASS  routing      6 of 6 items passed
    PASS  crossings    9 of 9 items passed        PASS  lvs          7 of 7 items passed
    PASS  grid         9 of 9 items passed        PASS  power        4 of 4 items passed
    PASS  rtl          6 of 6 items passed        PASS  ir           3 of 3 items passed
    PASS  equiv        6 of 6 items passed        PASS  mutants      2 of 2 items passed
    PASS  parasitics   3 of 3 items passed        PASS  exceptions   3 of 3 items passed
    PASS  electrical   19 of 19 items passed      PASS  clocks       24 of 24 items passed
    PASS  corners      14 of 14 items passed      PASS  constrained  26 of 26 items passed
    PASS  slack        63 of 63 items passed      PASS  sdc          33 of 33 items passed
    PASS  bench        10 of 10 items passed      PASS  drc          3 of 3 items passed
    PASS  lock, levels, goals
    N/A   frozen, antenna (the kit has no antenna rules), rebuilt, faults, record

Report lines behind the items that failed in earlier runs::

    electrical  slew/func/SS: 0 pins over; worst rebuffer13507/A 0.2614 ns (at most 0.32)
    clocks      port_skew/func/SS/clk 0.026772 ns (at most 0.05), u_error_counters.irq$_SDFF_PP0_/CLK at 0.4308,
                mean 0.4576; 0 of 1648 port registers over
    ir          drop/VDD_AO 1.6736 %, drop/VDD_SW 1.9473 %, drop/VSS 1.8627 % (at most 2)
    drc         deck ran 258 rules on 337 of 1682 windows; 365584 markers in 17 rules that stock blocks
                break too, not judged; 0 others

Own checks::

    scan_chains: 458 chains, 104825 flops, lengths 79 to 230
    flat: ss setup 17.8 ps (func), 24.1 ps (func_sw_off), 266.4 ps (shift, 10 ns); ff hold 10.0 ps in every mode
    idle_power: idle/full load 10.48% (limit 15%)
    pass  static_ir_1p25/VDD_AO: 2.405% at 1.25x load (1.674% top + 0.251% partition, at most 3.0%)
    pass  static_ir_1p25/VDD_SW: 2.748% at 1.25x load (1.947% top + 0.251% partition, at most 3.0%)
    pass  static_ir_1p25/VSS: 2.657% at 1.25x load (1.863% top + 0.263% partition, at most 3.0%)
    pass  slvt_share: 6.8% of 420331 cells (top 6.1%, partition 6.9%; at most 32.0%)
    pass  channel_width: 9.936 to 9.936 um between partitions (at most 12.0 um)
    pass  partition_utilization: 54.6% placed (target 54 +- 1%), 60.2% routed

The partition's layout is the same as in the closure run of ``5d543b4`` (its routed DEF is identical), and
its figures are unchanged: setup +25.1 ps, hold +2.0 ps at FF, IR 0.251% VDD and 0.263% VSS, 62.7 mW.

Release bars
------------

After the recorded run, ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` in the same
clone applied the release bars, under which an open item fails, and compared each figure with the record::

    ecc_channel (01:32 to 01:50 UTC)
    PASS  record       21 of 21 items passed
    SIGNOFF PASS ecc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    ecc_merge (01:50 to 02:25 UTC)
    PASS  record       23 of 23 items passed
    SIGNOFF PASS ecc_merge: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and the same setup and hold figures as the recorded run (+25.1 and
+2.0 ps for the partition, +24.0 and +12.4 ps for the top).

Hand-off views
--------------

``make handoff`` wrote 32 views into ``build/handoff/``, each listed in its manifest with size and checksum:

.. list-table::
   :header-rows: 1

   * - View
     - ``ecc_channel``
     - ``ecc_merge``
   * - GDS (the top with the partition merged in)
     - 71.7 MB
     - 154.3 MB
   * - LEF abstract
     - 0.17 MB
     - 1.07 MB
   * - Liberty SS, TT, FF
     - 2.95, 2.97, 2.99 MB
     - 16.81, 16.92, 16.76 MB
   * - Netlist, without and with supply pins
     - 12.6, 18.2 MB
     - 9.5, 13.8 MB
   * - SPEF SS, TT, FF (one extraction)
     - 66.7 MB each
     - 104.5 MB each
   * - SDC by mode
     - func 0.47 MB, shift 0.47 MB
     - func, func_sw_off, shift 3.05 MB each
   * - Database and DEF
     - 128.2, 65.2 MB
     - 152.6, 77.6 MB
   * - Scan chain table
     - 0.85 MB
     - 8.41 MB
   * - UPF
     -
     - 1.5 kB

The manifest gives the commit as ``e081a94-dirty``: the recorded sign-off of the partition had already written
its figures into ``runs/signoff.csv`` of the clone when the views were made, and no other file differed.

What was not checked
--------------------

* Antenna: the kit has no antenna rules.
* DRC ran on 337 of the top's 1,682 windows and 36 of the partition's 175. 365,584 markers in the top and
  17,126 in the partition, in rules that the kit's own blocks also break, were not judged.
* The register files have typical timing views only, and their power is the Liberty's plus 2 mW each, so
  every figure through them is an estimate.
* The three SPEF files of each level are one extraction, since the kit's rules hold one corner.
* The clock balance of the tree stage left partitions 0, 1, 4, 6 and 7 outside their window of 5 to 15 ps
  ahead of the top's flops at FF (from 1.0 ps ahead to 8.1 ps behind); the flat hold check passes at FF
  with +30.3 ps through the partitions' pins (closure record, Result).
