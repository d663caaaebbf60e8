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

``make signoff`` now runs every one of these checks on the routed chip, the four-state isolation and reset
checks on the routed netlists too, and the closure record gives their latest verdicts (Closure of both
levels, Closure runs). The runs below were made on the RTL as it stands, on the synthesized netlists of the partition and the top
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

Flat timing of the routed top
-----------------------------

``make check-flat-timing`` times the routed top with each of its eight partition instances taken from the
routed partition netlist, so that every path runs from register to register through the partition pins
with no timing view in between. The top's netlist and SPEF come from ``build/ecc_merge/final``, and the
partition's one SPEF is read once for each instance (``read_spef -path u_channel_N``). Both corners are
timed in one session of the router's timer, with the kit's Liberty of each corner as in the top's flow and
the register files' typical view at both. The SPEFs are read before the constraints, as sign-off does, so
that the port budgets count from the extracted clock tree. The top's constraints are read as they are,
with ``clock_tree_built`` set and every clock propagated. Of the partition's own constraints only the 10%
derate on the register files still applies in a flat session, so ``scripts/flat_timing.tcl`` repeats it.
Everything else there (port budgets, drivers and loads) gives way to real paths.

The check fails on negative setup or hold slack at SS or FF, on a loaded net that a SPEF leaves without
parasitics, on a missing input, on a cell without a timing model other than fillers, taps and decaps, and
when an input changes during the run. Drivers of nets without a load have no parasitics and are let
through: 26 buffers in the top, and in each partition 436 adder carry outputs, 54 buffers and two unused
read-data bits of a register file. Each worst slack is also split by class of path, and the classes must
cover the worst path:

=============  ===========================================================================
Class          Paths
=============  ===========================================================================
top            from the top's registers and inputs to its registers and outputs
partition      between registers of the partitions
crossing       through any partition pin, ports included
into, out      register to register across the partition boundary, in each direction
=============  ===========================================================================

With ``FLAT_CHANNEL_VIEWS=build/ecc_channel/views`` the same run reads the partitions as their timing
views, as the top's flow does, which separates the effect of flat timing from that of the session. A run
takes 40 to 55 s and 4.4 GB on 4 threads (the views run 7 s).

Results
~~~~~~~

The runs of 2026-12-20 used the top's final layout written at 12:05 and the partition's written at 11:34.
``make check-flat-timing`` fails in the func mode::

    flat: corner check        wns        tns   ends       top partition  crossing      into       out
    flat: ss     setup      -55.4   -18925.3    823     -55.4      55.6      10.1     106.1      26.1
    flat: ss     hold        12.2        0.0      0      12.2      32.1      15.4     142.7     147.4
    flat: ff     setup      129.9        0.0      0     129.9     421.3     238.2     478.1     419.6
    flat: ff     hold        -5.5      -60.4     45      -5.5      11.2      -0.1      71.3      53.7

The top's own timing, with the partitions as views, and the partition alone compare as follows (worst
slack in ps). The flow's figures are those of ``metrics.txt`` in each level's ``final`` folder.

===============  ==========  ===================  ==============  ================
Check            Flat        Top, views, same     Top, flow       Partition alone,
                             session                              flow
===============  ==========  ===================  ==============  ================
setup SS         -55.4       -1.1                 +19.2           +35.8
setup TNS SS     -18,925     -1.1                 0               0
hold SS          +12.2       +38.7                +38.7           +17.3
setup FF         +129.9      +162.5               not reported    not reported
hold FF          -5.5        +13.6                +13.5           +10.7
===============  ==========  ===================  ==============  ================

Register to register, flat and views agree within 0.5 ps across the boundary: out of the partitions
+26.1 ps against +25.7 ps at SS setup (``u_channel_0/u_ingress.req_ready`` to
``gen_port[1].u_ingress.out_data[60]``), into them +106.1 against +106.2, and +53.7 against +53.8 and
+71.3 against +71.3 for hold at FF. Inside the partitions flat timing costs nothing either. The worst hold
between their registers is +11.2 ps at FF, above the partition's own +10.7 ps, which is an input path.

Every failing path is a port path, and the cause is the reference of the port budgets rather than the
layout. ``at_mean_arrival`` picks the register nearest the mean clock arrival of all the registers it
sees. With the partitions as views that is the top's 5,690 registers on ``clk``, and flat it is also the
partitions' 99,000, whose clock arrives earlier. The reference moves as follows:

======  ==================================================  ==================  ==================
Run     Reference register for ``clk``                      Early arrival, SS   Early arrival, FF
======  ==================================================  ==================  ==================
views   ``gen_channel[3].u_transport.data[231]``            529.5 ps            317.6 ps
flat    ``u_channel_6/u_coalescer.g_code_write_word[2]``    495.7 ps            297.7 ps
        ``.word[46]``
======  ==================================================  ==================  ==================

An output budget therefore ends 34 ps sooner at SS, and the launch and reference clocks now share less of
the tree, which takes reconvergence credit from 30.2 to 9.6 ps. The worst path goes from 1.1 ps short to
55.4 ps short::

    Startpoint: u_power_sequencer.iso_en[2]$_DFF_PP1_
    Endpoint: ch6_wr_strb[30] (output port clocked by clk)
      495.7 1495.7   clock network delay (propagated)
        9.6 1475.3   clock reconvergence pessimism
     -500.0  975.3   output external delay
            -55.4   slack (VIOLATED)

Of the 823 setup failures, 822 start at the sequencer's isolation flops, which are clocked 30 ps early on
purpose, and end at the clamped channel ports of channels 4 to 7 and at ``scan_out``. The last one runs
from the sequencer's ``idle_request`` to ``pwr_sw_idle``. The 45 hold failures at FF run from the NoC
inputs to the ingress and response registers and one clock gate, with an input delay that now counts from
20 ps earlier. Two of them, at -0.1 ps, go from ``ch3_rsp_data`` and ``ch4_rsp_data`` into the
partitions' response skid registers.

The other modes show the same effect, and one more. The func_sw_off constraints stop the clock of
``u_channel_4`` to ``u_channel_7``, where the flat reference register lies, so every budget counts from
the clock's edge at its source, without the tree's latency:

============  =========================================  ==============================
Mode          Flat, setup SS and hold FF                 Views, setup SS and hold FF
============  =========================================  ==============================
func          -55.4, -5.5                                -1.1, +13.6
func_sw_off   -520.7, -303.2 (hold SS -483.5)            +25.7, +13.6
shift         +344.5, -5.5                               +344.5, +13.6
============  =========================================  ==============================

Two conclusions follow. The partition views time the boundary as the flat netlist does, so the top's
layout timing can keep them. Before flat timing can pass, the constraints must give the budgets a
reference among the top's own registers in a flat session, since ``at_mean_arrival`` takes no list of
registers. That change is not made here. Note also that the views run falls 1.1 ps short where the flow's
finish report has +19.2 ps. The flow reads the constraints before the SPEF, so its reference register is
chosen on unextracted wires. Read in that order, the same views session gives the flow's +19.2 ps and
+13.5 ps.

Bad input
~~~~~~~~~

``make check-fault-flat-timing`` runs the check with ``tests/cases/ecc_merge_period_cut.sdc``, the func
constraints with ``clk`` cut by 20% to 800 ps, and passes only when the check fails with setup failing
between the partitions' registers, which no port budget reaches. It does (55 s)::

    flat_timing: failed as expected: Error: flat_timing.tcl, 274 flat timing fails: setup at SS -255.4 ps (25480 endpoints), top -255.4 ps, partition -144.4 ps, crossing -189.9 ps, into -93.9 ps, out -173.9 ps; ...

The partition class drops from +55.6 to -144.4 ps, exactly the 200 ps taken off the period.

Not checked
~~~~~~~~~~~

No second timer confirms these figures. OpenROAD does not link a design without LEF, and the check uses
commands that OpenSTA alone lacks. The typical corner and crosstalk are not timed. Every partition
instance takes the one partition extraction, so the top's wires over a partition do not couple into it.

Final layout
~~~~~~~~~~~~

On the layout of the RTL freeze (top finished at 15:04, final partition), with the top's hold margin back at
10 ps, only the top's port paths still fail, at setup::

    flat: corner check        wns        tns   ends       top partition  crossing      into       out
    flat: ss     setup      -32.1    -1916.5    218     -32.1      29.8      10.6      89.4      10.6
    flat: ss     hold        32.7        0.0      0      44.9      32.7      32.8     148.1     165.4
    flat: ff     setup      148.4        0.0      0     148.4     422.5     226.1     440.0     395.1
    flat: ff     hold        10.1        0.0      0      13.3      10.1      17.4      63.1      64.0

With a 4 ps hold margin at the top, the run before it read -1.7 ps of hold at FF on 33 paths between
partition and top registers, which the views had read about 10 ps better. The views carry the partition's
insertion delay as a fixed arc, without the early derate that its tree takes in flat timing. The failing
setup paths are those from the isolation flops through the clamps to the ports, as above. The item stays
open.

Idle power of the routed top
----------------------------

The targets of the plan (*ecc_merge: inline-ECC granule merge engine*, Targets) limit the standard
cells to 15% of their full-load power while the clocks run with no traffic. ``make check-idle-power``
measures both cases on the routed design with the top bench's workload
(``+test=workload``). It streams mostly partial writes from both NoC ports to all eight channels for
3,000 cycles (full load), drains, and then leaves both clocks running for 1,500 cycles with no traffic
(idle), in which the branch clock gates stop the idle partitions. The bench prints the edges of both
windows.

The check simulates the routed netlists of the top (``build/ecc_merge/final/final.v``) and of the
partition (``build/ecc_channel/final/final.v``, once for all eight instances) in two states, with the
kit's cell models and our register-file models. Fillers, taps and decaps are left out of the simulation
copy. A first run takes the workload to its end, must pass, and gives the windows. Then four runs dump
the activity in SAIF, one for each edge of each window. We need two runs a window because the simulator
writes the file only at the end of a run, and counts every signal as 0 from time 0 until the dump
starts. So ``tb/activity_window.sv``, which wraps the bench, dumps from the window's start to its end in
one run and stops at the window's start in the other, and ``scripts/idle_power.py`` takes the
difference, which is exactly the window. Every run must repeat the first run's figures with no bench
error. The runs start and stop a quarter period after the bench's edges, where neither clock has an
edge.

The router's power analysis (``scripts/window_power.tcl``) then links both netlists with their
hierarchy, reads the top's SPEF and the partition's SPEF for each instance, and the functional
constraints with the clock tree built and propagated clocks, all at the typical corner (TT Liberty of
the three threshold flavours, 0.7 V, 25 C). It reads each window's activity and reports power by group.
Standard-cell power is the sum of the sequential, combinational and clock groups. The clock group holds
the clock buffers and clock gates, while the flops' own clock-pin power is in the sequential group. The
48 register files are the macro group and are not counted, and the check confirms that the macro group
is exactly their power.

The check fails when the ratio exceeds 15%, when either window's activity reaches fewer than 99% of the
pins, when a run or the workload fails, when a report cannot be read, or when the routed files change
while it runs.

Results
~~~~~~~

``make check-idle-power`` of 2026-12-20, on the top finished at 12:58 that day and the partition
finished at 11:34, passes::

    idle_power: idle/full load 10.70% (limit 15%)
    idle_power: PASS

=========================  =======================  =======================  ==============
                           Full load                Idle                     Idle/full load
=========================  =======================  =======================  ==============
Window                     1462.0 to 4462.0 ns      4980.0 to 6480.0 ns
Standard cells             100.951 mW               10.806 mW                10.70%
Clock network              33.302 mW                4.348 mW                 13.1%
Other standard cells       67.650 mW                6.458 mW                 9.5%
Register files (excluded)  264.790 mW               6.187 mW
Pins with activity         1,618,663 of 1,618,663   1,618,663 of 1,618,663
=========================  =======================  =======================  ==============

In the idle window the clock pin of every partition stays still (6,000 toggles in the full-load window,
none in idle), and the eight partitions together draw 0.62 mW, which is their leakage. The other
10.19 mW is the top's own cells: its clock tree (4.35 mW in the clock group) and its flops, which stay
clocked (5.86 mW in the sequential group, almost all internal power at their clock pins). No
combinational cell switches, and that group drops from 19.25 mW to its leakage of 0.60 mW. Leakage of
all standard cells is 0.71 mW in idle.

The top's layout was rerun during the day, and the check was run on both versions. The partition is the
same in both.

=====================  ==========  ==========  =========  ==============
Top layout finished    Top cells   Full load   Idle       Idle/full load
=====================  ==========  ==========  =========  ==============
12:05                  45,911      101.424 mW  11.071 mW  10.92%
12:58                  42,821      100.951 mW  10.806 mW  10.70%
15:04 (final)          51,554      101.845 mW  10.810 mW  10.61%
=====================  ==========  ==========  =========  ==============

The last row is the layout of the RTL freeze, with the final partition (clock network 32.5 mW at full load
and 4.4 mW idle, every one of 1,640,781 pins annotated).

A run of the target from a clean folder (on the 12:05 layout) took 11.7 minutes on 4 threads. Copying
the netlists took 30 s, building the simulation 54 s (3.8 GB) and the workload run 58 s. The four
activity runs went side by side and took 6.5 minutes, set by the full-load run, which dumps 3,000
cycles at about 0.1 s a cycle (a trial run of 1,200 ns took 2.6 GB). Each SAIF file holds about 5.9
million signals in 410 to 450 MB. The differences took 2 minutes and the power analysis 80 s in 3.9 GB.
With the simulation already built, the run above took 9.8 minutes. The full-load window came out the
same to the byte in two runs, the check's and the bad input's. The windows are the same as in the
simulator's RTL run. In Verilator (``make bench-merge``) the bench puts the idle window one cycle later,
at 4981.0 ns.

The simulator numbers the bits of every vector from 0 in the SAIF file, so ``noc0_addr`` and
``noc1_addr`` (bits 33 to 5) came out as bits 28 to 0. The difference step renumbers the top's ports
from the netlist's declarations. Before that, 10 pins (bits 29 to 33 of both ports) had no activity and
the others carried the activity of the bit five places higher. On the 12:05 layout the figures did not
change at the precision given. Every port of the partition starts at bit 0.

=================================  ======================  ==========  ==========
NoC address bits in the SAIF file  Pins without activity   Full load   Idle
=================================  ======================  ==========  ==========
as the simulator writes them       10                      101.424 mW  11.071 mW
renumbered from the netlist        0                       101.424 mW  11.071 mW
=================================  ======================  ==========  ==========

Bad input
~~~~~~~~~

``make check-fault-idle-power`` runs the check with ``tests/cases/idle_power_loaded.windows``, which
puts the idle window on the last 1,500 cycles of full load (2962.0 to 4462.0 ns). It passes only when
the check fails on the ratio, and it does on both layouts (on the 12:58 one in 12 minutes, with the
simulation rebuilt for the new netlist)::

    idle_power: failed as expected: idle_power: FAIL: idle standard-cell power is 100.35% of full load, above 15%

The loaded stretch draws 101.304 mW in the standard cells against 100.951 mW for the whole full-load
window.

Not checked
~~~~~~~~~~~

The simulation has no delays, so glitches are not counted. They would add to full load rather than
to idle. Only the typical corner is reported, and leakage, 0.71 mW of the idle figure, grows at a hot
corner. The partitions' supply stays on throughout the workload, so power switching of channels 4 to 7
is not part of either window.


Targets outside the sign-off command
------------------------------------

``make check-targets`` (``scripts/check_targets.py``) reads both levels' sign-off reports and routed
layouts. Static drop is linear in the load current, so each net's drop at 1.25 times peak load is 1.25 times
the sum of the top's drop to the partition pins and the partition's own. On the final runs
(``merge_whole3``, ``ch_record5``)::

    pass  static_ir_1p25/VDD_AO: 2.589% at 1.25x load (1.677% top + 0.394% partition, at most 3.0%)
    pass  static_ir_1p25/VDD_SW: 2.932% at 1.25x load (1.952% top + 0.394% partition, at most 3.0%)
    pass  static_ir_1p25/VSS: 2.776% at 1.25x load (1.867% top + 0.354% partition, at most 3.0%)
    pass  slvt_share: 7.5% of 423810 cells (top 7.2%, partition 7.6%; at most 32.0%)
    pass  channel_width: 9.936 to 9.936 um between partitions (at most 12.0 um)
    FAIL  partition_utilization: 60.6% routed, 54.6% placed (target 54.0%)

The SLVT count leaves out taps, fillers and decaps, and counts the partition eight times. ``make
check-fault-targets`` runs the IR part on a top report whose VDD_AO drop is 2.2%, and must see it fail
(3.19% at 1.25 times the load).

