Own four-state and scan shift checks
====================================

These are the short simulations that the sign-off command does not make: isolation of the switched
partitions, control outputs after reset, and scan shift through every chain. All run in four states in
the simulator, each in seconds, and each has a bad input on which it must fail. The make targets are
``check-isolation``, ``check-reset``, ``check-scan-shift`` and ``check-faults``, and every log is kept
in ``build/checks``.

Netlists are simulated with the kit's behavioural cell models, with timing checks off and every register
starting unknown. The kit has models of its RVT cells only, so the simulation copy of a netlist takes the
LVT and SLVT cells onto the RVT models of the same function. The register files use our own models.

Results
-------

The runs below were made on the RTL as it stands, on the synthesized netlists of the partition and the top
(``build/ecc_channel/synth``, ``build/ecc_merge/synth``) and on the placed partition database
(``build/ecc_channel/place/placed.odb``).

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
scan_shift                  placed partition, 54 chains                           fail    1 s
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
needs the same fix.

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
==============  ==================================================================  ==================================

Chain 53 is one of the chains that shift correctly in the netlist as written, so its failure is due to
the cut alone.

Not run
-------

The scan shift of the top and of all eight partition instances waits for the top's chains to be stitched.
The bench takes the top (``+define+SCAN_TOP``) and a chain table for all ``SCAN_CHAINS_TOTAL`` ports, and
``scripts/scan_chains.py`` joins chain lists with an offset (``--chains LIST@OFFSET``, partition N at
N times 54). Its netlist trace does not yet follow a chain through a partition instance. The isolation
and reset checks have not run on a routed netlist, and the partitions' internal state is not made unknown
when VDD_SW goes off in the middle of a run, so after the second wake the partitions start from their
state before the park (only the power-up start is unknown).

Capture in test mode
--------------------

``make check-test-mode`` brings the top up with VDD_SW on, raises ``test_mode`` and forces the unscanned
isolation state (``iso_en`` and ``parked`` of the sequencer) unknown, as it is after a shift. In capture
(``scan_en`` low) the clocks of channels 4 to 7 stay known and get the same edges as channel 0, and their
channel ports pass the partitions' outputs (``rsp_ready`` 1). In shift every partition gets every edge. It
passes on the RTL. ``make check-fault-test-mode`` runs it with ``test_mode`` low, where the unknown
isolation state reaches the channel ports of channels 4 to 7 and the clocks, and it fails with 8 errors as
it should. The netlist run waits for the top's scan stitching.
