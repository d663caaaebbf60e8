Own four-state and scan shift checks
====================================

These are the short simulations that the sign-off command does not make: isolation of the switched
partitions, control outputs after reset, and scan shift through every chain. All run in four states in
the simulator, each in seconds, and each has a bad input on which it must fail. The make targets are
``check-isolation``, ``check-reset``, ``check-scan-shift``, ``check-scan-shift-top`` and ``check-faults``,
and every log is kept in ``build/checks``.

Netlists are simulated with the kit's behavioural cell models, with timing checks off and every register
starting unknown. The kit has models of its RVT cells only, so the simulation copy of a netlist takes the
LVT and SLVT cells onto the RVT models of the same function. The register files use our own models.

Results
-------

The runs below were made on the RTL as it stands, on the synthesized netlists of the partition and the top
(``build/ecc_channel/synth``, ``build/ecc_merge/synth``), on the placed partition database
(``build/ecc_channel/place/placed.odb``) and on the routed netlists of both (``final/final.v``).

==========================  ====================================================  ======  ==========
Run                         Design                                                Result  Time
==========================  ====================================================  ======  ==========
isolation_rtl               top RTL, 12,771 cycles                                pass    2 s
isolation_netlist           top netlist with the eight partition netlists         pass    22 s
reset_channel_rtl           partition RTL                                         pass    under 1 s
reset_channel_netlist       partition netlist after synthesis                     pass    1 s
reset_channel_placed        placed partition, scan flops and buffers included     pass    1 s
reset_merge_rtl             top RTL, 8,098 cycles                                 pass    2 s
reset_merge_netlist         top netlist with the eight partition netlists         pass    20 s
scan_shift                  placed partition, 54 chains                           pass    1 s
scan_shift_top              routed top and eight routed partitions, 458 chains    pass    4 s
==========================  ====================================================  ======  ==========

Isolation
---------

The bench starts as at power-up: VDD_SW off, ``pwr_sw_good`` and both resets low and no clock for 20 ns.
It then runs the clocks, releases the resets with traffic on both NoC ports to all eight channels, and a
PMIC model raises VDD_SW and ``pwr_sw_good`` between clock edges. The sequence covers the first wake,
a park with the supply switched off, a wake, and a core reset with VDD_SW up in the middle of traffic.
Whenever VDD_SW is off or a partition's isolation flop is set, every output of ``u_channel_4`` to
``u_channel_7`` is unknown. In the RTL we force the clamp inputs, because a forced partition output is a
variable that would keep the unknown for a cycle after its release. In the netlist run the four switched
partitions are wrapped in ``tb/switched_channel.sv``, whose outputs turn unknown.

The bench fails when a channel 4 to 7 port is unknown at any time, when it is not 0 behind a closed clamp,
or when it changes between clock edges while ``pwr_sw_good`` is high. Past the clamps, it checks the NoC
handshakes and responses, ``pwr_sw_idle``, ``irq`` and the channel handshakes of all eight channels every
cycle, and reads every counter and status register in a loop, so that an unknown in a counter shows as
unknown read data. In the RTL it also checks the clamp outputs that feed the top's logic (``req_ready``,
``flush_done``, ``idle``, ``err_*`` and ``scan_out``). Both runs pass. Each channel 4 to 7 saw about 950
writes and 400 reads, and the clamped ports changed 6,146 times, always at a clock edge.

As a check of the check, a copy of the sequencer whose isolation flops are set by the raw reset alone
(without the ``pwr_sw_good`` term) fails as expected at the core reset::

    ERROR: tb/merge_harness.svh:153: 9351.370 ns, cycle 9332: clamped channel port changed between clock edges with VDD_SW up

Reset
-----

``tb/channel_reset_tb.sv`` resets the partition with its clock running and all inputs known, then sends
full and partial writes with a channel controller that answers reads, resets it again in the middle of
partial writes, and ends with a flush. From the second edge of each reset it checks that ``req_ready``,
``rsp_ready``, ``wr_valid`` and ``rd_valid`` are 0, and from then on that no control output
(``req_ready``, ``flush_done``, ``idle``, ``err_*``, ``wr_valid``, ``rd_valid``, ``rsp_ready``) is unknown
and that address, strobes and tag are known while valid. ``tb/reset_tb.sv`` does the same at the top with
both clocks running from the start, then resets the register port alone and the core alone in the middle
of traffic. During a core reset the NoC and channel handshakes and ``pwr_sw_idle`` must be 0. Every run
passes, the placed partition included.

Scan shift
----------

The netlist is written from the placed database by ``scripts/write_netlist.tcl``. ``scripts/scan_chains.py``
traces each chain back from ``scan_out`` through scan flops, buffers and inverters to ``scan_in`` and holds
it to the flow's chain list: same flops in the same order, every scan flop on a chain, at most 250 flops,
and an even number of inversions besides the flops. The trace passes::

    scan_chains: 54 chains, 12349 flops, lengths 228 to 229
    scan_chains: build/checks/scan/ecc_channel.v: 12349 of 12349 scan flops traced, 350 inversions besides the flops

The bench then holds ``scan_en`` and ``test_mode`` at 1, shifts random bits into every chain for its
length plus 96 cycles and expects each bit back after exactly the chain's length, inverted when the length
is odd (each ``SDFHx1`` inverts through ``QN``). It fails on half of the chains::

    ERROR: tb/scan_shift_tb.sv:86: chain 0: output x after 228 shifts, expected 0, the bit shifted in 228 edges earlier
    CHECK FAIL: 2627 shift mismatches, on chains 0 1 9 10 11 12 13 14 15 16 17 18 23 27 28 29 30 31 32 33 34 35 36 37 48 49 50

The cause is the clock gates that synthesis inferred (``clockgate$_1`` and on, 165 of the 300 gates in the
partition). Synthesis ties their test enable low for the scan step to connect, and the scan step connects
the flops' ``SE`` but not these gates' ``SE``, which stay on tie cells::

    ICGx1_ASAP7_75t_R \clockgate$_99  (.ENA(net2204),
        .GCLK(_12967_),
        .SE(net4186),
        .CLK(clk));
    TIELOx1_ASAP7_75t_L \clockgate$_99_4186  (.L(net4186));

In shift their enable comes from the scan data, so the flops behind them stop whenever it is 0. In the
simulation it is unknown and the chain turns unknown at the first such flop. With the ``SE`` pin of the
165 gates moved onto ``scan_en`` in a copy of the netlist, every chain shifts:

==========================================  =============  ===================
Netlist                                     Chains passed  Shift mismatches
==========================================  =============  ===================
placed database as written                  27 of 54       2,627
inferred gates' ``SE`` on ``scan_en``       54 of 54       0
==========================================  =============  ===================

The fix belongs in the scan step of the partition flow, which must connect every clock gate's test enable
to ``scan_en``. The top's synthesized netlist has 205 inferred gates of the same kind, so its scan step
needs the same fix. The scan step now makes that connection, and on the placed database of 2026-12-20
every chain shifts (54 chains, 12,383 flops, 96 pattern bits each).

Scan shift of the routed top
----------------------------

``make check-scan-shift-top`` shifts every chain of the chip through the routed netlists: the top
(48,431 cells) with the routed partition (46,232 cells) in each of its eight instances, about 418,000
cells in all. The 54 chains of partition N start at scan port N times 54, and the top's own 26 chains
are on ports 432 to 457. Chain 457 shifts on ``reg_clk`` and the others on ``clk``. The bench drives
both clock pins with the one shift clock (it used to tie ``reg_clk`` low) and holds ``scan_en`` and
``test_mode`` at 1, which opens every clock gate and the clamps on the scan outputs of partitions 4 to 7.
The switched partitions are simulated as plain netlists, because their supply is on in test.

The chain lists come from placement, one for the partition and one for the top, and each partition
instance takes the partition's list at its offset (``--chains LIST@OFFSET:INSTANCE``). Before the shift,
``scripts/scan_chains.py`` traces each chain of the routed top back from ``scan_out``, through the clamp
gates and into the partition instance's own netlist (``--partition ecc_channel=NETLIST``), and out again at
its ``scan_in``. Every chain matches its list flop for flop, so neither the hold buffers nor the clock
tree changed a chain. The 8 flops without scan are the sequencer's ``iso_en`` and ``parked``, which were
already in the placed netlist. Note that a repair step after placement swapped the inputs of one clamp
gate (``u_clamp_6.gen_clamp[28]`` has the data on ``B`` in the routed netlist), so the trace follows
whichever input of a clamp leads back to a scan input.

The run of 2026-12-20 passes::

    scan_chains: build/ecc_merge/final/final.v: 104825 of 104825 scan flops traced, 2448 inversions besides the flops, 8 flops without scan
    scan_shift_top: CHECK PASS: 458 chains shifted, longest 230 flops, 96 pattern bits each

=======================  ======  =============  ========
Scan ports               Chains  Flops shifted  Result
=======================  ======  =============  ========
``u_channel_0``          54      12,383         pass
``u_channel_1``          54      12,383         pass
``u_channel_2``          54      12,383         pass
``u_channel_3``          54      12,383         pass
``u_channel_4``          54      12,383         pass
``u_channel_5``          54      12,383         pass
``u_channel_6``          54      12,383         pass
``u_channel_7``          54      12,383         pass
top's own chains         26      5,761          pass
all                      458     104,825        pass
=======================  ======  =============  ========

The bench shifts 326 edges, the longest chain's 230 and 96 pattern bits. The whole target takes about
12 s on 4 threads, of which the simulation is 4 s in 1.5 GB, and the rest copies and traces the netlists.
With ``reg_clk`` tied low, as in the bench before, the register port's chain never shifts and its output
stays unknown (``chain 457: output x after 79 shifts, expected 0``):

=================================  =============  ===================
Bench                              Chains passed  Shift mismatches
=================================  =============  ===================
``reg_clk`` tied low               457 of 458     248, on chain 457
``reg_clk`` on the shift clock     458 of 458     0
=================================  =============  ===================

``make check-fault-scan-top`` cuts chain 53 of ``u_channel_5`` alone, which is scan port 323 and passes
through a clamp. A copy of the routed partition netlist, renamed ``ecc_channel_cut``, has the ``SI`` of the
chain's middle flop tied low, and a copy of the top instantiates it at ``u_channel_5`` only. Both the trace
and the shift must fail on that chain and on no other, and they do (19 s in all)::

    scan_trace_top: failed as expected: scan_chains: FAIL chain 323 is broken after 115 flops from scan_out: in u_channel_5: u_ingress.g_skid[0].data[137]$_DFF_P_ has its input tied or open (1'b0)
    scan_shift_top: failed as expected: CHECK FAIL: 165 shift mismatches, on chains 323

The first mismatch is ``chain 323: output 1 after 115 shifts, before a pattern bit can arrive through 230
flops``. The shift runs at zero delay (timing checks off), so hold on the scan paths is left to the timing
reports. Capture is not simulated in this run, and neither is the shift with ``reg_clk`` and ``clk`` apart.

Bad inputs
----------

``check-faults`` passes only when each check fails on its bad input and for the planted reason.

==============  ==================================================================  ==================================
Check           Bad input                                                           Failure seen
==============  ==================================================================  ==================================
isolation       copy of ``iso_clamp`` with the ``err_corrected`` bit always open    ``unknown past clamp 4 into the
                                                                                    top`` at power-up, before any clock
reset           copy of ``channel_egress`` without the reset of                     ``control output unknown``,
                ``response_skid_valid``                                             ``idle`` and ``rsp_ready`` unknown
scan trace      placed netlist with the ``SI`` of the middle flop of chain 53       ``chain 53 is broken after 115
                tied low                                                            flops from scan_out``
scan shift      the same netlist                                                    ``chain 53: output 1 after 115
                                                                                    shifts``
top scan trace  routed top whose ``u_channel_5`` alone has that cut, on scan port   ``chain 323 is broken after 115
                323                                                                 flops from scan_out: in
                                                                                    u_channel_5``
top scan shift  the same netlist                                                    ``CHECK FAIL: 165 shift
                                                                                    mismatches, on chains 323``
==============  ==================================================================  ==================================

Chain 53 is one of the chains that shift correctly in the netlist as written, so its failure is due to
the cut alone.

Not run
-------

The isolation and reset checks have not run on a routed netlist, and the partitions' internal state is
not made unknown when VDD_SW goes off in the middle of a run, so after the second wake the partitions
start from their state before the park (only the power-up start is unknown).

Capture in test mode
--------------------

``make check-test-mode`` brings the top up with VDD_SW on, raises ``test_mode`` and forces the unscanned
isolation state (``iso_en`` and ``parked`` of the sequencer) unknown, as it is after a shift. In capture
(``scan_en`` low) the clocks of channels 4 to 7 stay known and get the same edges as channel 0, and their
channel ports pass the partitions' outputs (``rsp_ready`` 1). In shift every partition gets every edge. It
passes on the RTL. ``make check-fault-test-mode`` runs it with ``test_mode`` low, where the unknown
isolation state reaches the channel ports of channels 4 to 7 and the clocks, and it fails with 8 errors as
it should. The netlist run waits for the top's scan stitching.
