Clock tree and routing of ecc_channel
=====================================

The partition went from its placed database through the clock tree, timing repair at both corners, global
and detailed routing, a repair stage for sign-off, fill and the GDS. With 8 threads the whole chain, from
synthesis to the GDS, takes about two minutes::

    make finish-channel gds-channel readme-picture LAYOUT_THREADS=8

Each stage has its own target and folder under ``build/ecc_channel/`` and is redone only when the hash of
its inputs changes. Every stage writes its database and DEF.

=========================  ================  ==========================================================
Target                     Folder            Results
=========================  ================  ==========================================================
``cts-channel``            ``cts``           ``cts.odb``, ``cts.def``
``global-route-channel``   ``global_route``  ``global.odb``, ``global.def``, ``congestion.rpt``
``route-channel``          ``route``         ``routed.odb``, ``routed.def``, ``routed.spef``
``eco-channel``            ``eco``           ``eco.odb``, ``eco.def``
``finish-channel``         ``final``         ``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
                                             ``ecc_channel.lef``, ``final.png``
``gds-channel``            ``final``         ``final.gds``
``readme-picture``         ``doc/images``    ``ecc_channel.png`` (300 px wide, committed)
``views-channel``          ``views``         ``ecc_channel_SS.lib``, ``ecc_channel_TT.lib``,
                                             ``ecc_channel_FF.lib``
=========================  ================  ==========================================================

The RTL changed twice while this work went on, and each change went through synthesis and the whole flow
again. The first layout came from the RTL of the timing fixes, and sign-off timing failed on it as described
below. The last one came from the RTL in which the code-half reads have their own register (12,383 flops on
54 chains of at most 230), and it is the one in ``build/ecc_channel/final``. The figures here are those of the
last layout unless stated.

Timing is with the functional constraints. They are read again after the tree, so that the port budgets
count from the tree's mean arrival. Paths through the register files rest on their typical-only view and
are estimates.

Clock tree
----------

The tree is built from ``BUFx12_ASAP7_75t_L`` alone, with clock wires estimated on M5 and the skew bounded
at 40 ps. The 300 clock gates sit inside the tree, and each is enabled while its reset is asserted, so every
gated register is timed. The tree has 994 buffers in up to 7 levels over 12,383 flops. By the placement
estimates its latency at SS was 292 to 330 ps, with 39 ps of skew and at most 46 ps of slew at a register.

The register files' 12 clock pins were taken off the clock net before the tree was built, because the
builder puts them on a tree of their own. Each register file then got its own ``BUFx12`` at its pins, fed
from the net two levels above the nearest free-running leaf buffer, so it is clocked one buffer ahead of
the free-running flops and further ahead of the gated ones. Their 50 ps hold binds, while their setup had
over 90 ps in hand after placement. In the final layout the worst input (``raddr_in`` of the code-line
macro) keeps 98.2 ps of setup at SS, and hold at FF is at least 18.0 ps::

    u_merge_state.u_macro/wdata_in[56] (fakeregfile_64x64)  204.5  222.5   18.0 (MET)

Every port got a ``BUFx2`` before the tree (664 inputs, 409 outputs), since sign-off wants a buffer at each
port that switches.

Hold
----

Hold is repaired at SS and FF to 10 ps beyond the 8 ps uncertainty. This took 6,336 buffers in three rounds
(4,510 after the tree, 1,039 on the global routes and 787 on the extracted first route), 13% of the final
cells. Before the first round, 1,475 of the endpoints that missed hold at FF were reached from ports and 149
from registers. The port paths are the worst. Their minimum input delay is 0 ps from the mean arrival, and
the 5% derates put the reference register's early latency well ahead of the late latency of the capturing
register, with no common path credited::

    u_ingress.g_skid[1].data[149]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  362.66  301.64  -61.02 (VIOLATED)

The register paths that missed were all scan inputs, at most 24.9 ps short at FF, where chain neighbours sit
on different leaf buffers.

Routing
-------

Global routing keeps a quarter of each layer's capacity in reserve for the detailed router and ended with no
overflow. After the repair, 2 gcell edges were over the reserved capacity, each with free tracks left.
Setup at the global routes was +21.8 ps after repair (-8.3 ps before), which we judged close enough to go
on. Detailed routing took about 12 s and ended clean (3,736 violations after the first iteration). A round
of repair on the extracted wires and a second route followed, which ended clean as well, with 376,620 um of
wire and 481,472 vias.

The first version of the routing stage timed the extracted wires straight after ``extract_parasitics``. The
router's timer takes extracted wires only from a SPEF file, so that round saw no wires at all. It reported
+95.8 ps of setup on the first layout and gave most of it away to area recovery, and a fresh extraction of
the result showed +0.3 ps. The stages now write the SPEF and read it at each corner.

Results
-------

Figures are from the flow's own timing, except the sign-off row. Cells and area are standard cells without
taps and fill. Hold is the worse of SS and FF.

==========================  =========  ========  =========  ========  =====  ======  ========
Stage                       WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Cells   Area um2
==========================  =========  ========  =========  ========  =====  ======  ========
Placement (ideal clocks)    +7.8       0         -9.9                        38,752  7,222.0
Tree, before repair         -132.9               -61.0
Tree, repaired              +2.9       0         +10.0                       45,345  7,904.0
Global route, before        -8.3                 +2.2
Global route, repaired      +21.8      0         +10.0      0                46,455  8,018.3
First detailed route        +41.4      0         +7.2                 0      46,455  8,018.3
Detailed route, repaired    +41.4      0         +10.2      0         0      47,242  8,076.3
Repair stage (ECO)          +41.4      0         +10.2      0         0      47,244  8,076.5
Sign-off timing             +30.5      0         +9.6
==========================  =========  ========  =========  ========  =====  ======  ========

Utilization rose from 54.7% to 61.1%, so the floorplan check, which holds placement to 54% within 3%,
fails on the final DEF. The chains stay intact through the hold buffers by the same check. The fill added
167,738 filler cells, and the power grid passes ``check_power_grid`` on VDD and VSS.

Sign-off
--------

We ran the timing groups of the sign-off command on the routed layout::

    signoff run signoff/ecc_channel.toml --only slack,clocks,electrical,sdc,constrained,exceptions

On the first layout, before the repair stage existed, slack, clocks, sdc, constrained and exceptions passed,
and electrical failed on 12 pins of the scan enable tree in both modes::

    fail slew/func/SS: 12 pins over; worst u_egress.u_write_gate.u_icg/SE 0.3659 ns (at most 0.32)

Scan enable is held constant by case analysis in both modes, so no repair step sees the slews on its tree.
Setup repair had put an ``INVx1`` into the tree that drove 11 loads over a long wire. The repair
stage (``flow/ecc_channel/eco.tcl``) works on the routed database. It lifts the constant, runs an electrical
repair with a 10% slew margin, sets the constant again and routes the changed nets. On the first layout it
resized 4 cells and added 6 buffers, and all six groups then passed (setup +40.6 ps, hold +5.3 ps at FF).
On the last layout the scan enable tree met its limits already, and the stage mended the 2 nets that came
within the margin (2 cells resized, 2 buffers added).

On the last layout all six groups passed::

    figures: period_ns=1 setup_slack_ns=0.030522 hold_slack_ns=0.009616 timed_endpoints=52596 exceptions=2 excepted_endpoints=0

Sign-off measured a mean clock latency of 288 ps at SS and 169 ps at FF, 39.9 ps of skew, 20.0 ps between the
port registers and the mean, and a clock slew of 29.4 ps at TT. Its own extraction gives less slack than
ours. Setup at SS was 30.5 ps against our 41.4 ps, and hold at FF 9.6 ps against 10.2 ps (4.8 ps against
10.2 ps on the first layout), so the 10 ps hold margin is about what the difference between the two
extractions can take.

The layout groups passed on the same layout (placement, macros, grid and routing, with antenna not
applicable on this kit)::

    signoff run signoff/ecc_channel.toml --only placement,macros,grid,routing,antenna
    figures: die_area_um2=14928 core_area_um2=14791 cell_area_um2=8076.5 wire_length_um=3.7663e+05

DRC and LVS passed on the GDS as well (``--only drc,lvs``). The register files are black boxes there, taken
as their LEF pins. The DRC deck ran on 36 of the die's 175 windows of 10 um, and its 16,655 markers all lie in
the 11 rules that stock blocks break too, which are not judged.

Not checked
-----------

IR drop and power were not run in this work. The partition's timing views for the top were not written,
and the top floorplan still uses the abstract from placement. The final netlist was not checked for
equivalence with the RTL, although repair rebuilt 161 logic cones after the tree and 60 on the global
routes. The scan chains were not simulated after the hold buffers went in.

Rerun with the clock-gate test enables on scan_en
-------------------------------------------------

The scan step now connects the test pin of every clock gate to ``scan_en`` (172 gates that synthesis added
had it tied low, and 27 of 54 chains failed the shift simulation). The whole chain ran again from the
floorplan on the RTL of commit 559d477 with the flow of commit 8cde739::

    make place-channel LAYOUT_THREADS=8
    make finish-channel gds-channel readme-picture LAYOUT_THREADS=8
    signoff run signoff/ecc_channel.toml --only slack,clocks,electrical,sdc,constrained,exceptions,placement,macros,grid,routing

==========================  =========  ========  =========  ========  =====  ======  ========
Stage                       WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Cells   Area um2
==========================  =========  ========  =========  ========  =====  ======  ========
Placement (ideal clocks)    +3.0       0         -9.9                        38,505  7,206.3
Tree, repaired              +18.5      0         +10.0                       45,749  7,951.3
Global route, repaired      +14.3      0         +10.0      0                46,740  8,033.0
Detailed route, repaired    +38.2      0         +10.2      0         0      47,491  8,091.2
Sign-off timing             +32.2      0         +10.0
==========================  =========  ========  =========  ========  =====  ======  ========

All ten groups passed (placement, grid, macros, electrical, slack, routing, exceptions, clocks,
constrained, sdc). Sign-off measured a mean latency of 288 ps at SS, 33.6 ps of skew, 17.1 ps between the
port registers and the mean and 29.5 ps of clock slew; hold is +31.0 ps at SS and +10.0 ps at FF. SLVT
cells are 5.9% of the routed partition, and utilization by the plan's count is 61.2%. The shift
simulation passes on all 54 chains of the placed netlist; it was not run on the routed one.

Timing views
------------

The top sees the routed partition through its abstract and one Liberty view for each corner. The abstract is
the ``ecc_channel.lef`` that the finish stage writes. It is 61.776 by 241.65 um and has 1,083 signal pins,
one for each port bit of the final netlist (616 on M3 and 467 on M5), and the VDD and VSS pins with 46 straps
each on M6. Its obstructions cover M1 to M6 and also the threshold implant layers.

The views are written by ``flow/ecc_channel/views.tcl``, from ``final.odb`` and ``final.spef`` with the
functional constraints::

    make views-channel LAYOUT_THREADS=4

Each corner runs in a session of its own with only that corner's cell libraries loaded, because with several
corners loaded every view takes the slow corner's clock-to-output and the fast one hides hold misses at the
top. ``::no_port_drivers`` is set, so the constraints put no driving cell on the ports and no buffer delay
goes into the arcs. All three corners use the one extraction of the finish stage, and the SPEF is read
before the constraints, so that the port budgets count from the extracted tree. The three sessions took 25 s
together, and timed the partition as follows::

    views: SS setup WNS 38.5 ps, hold WNS 20.8 ps
    views: TT setup WNS 129.7 ps, hold WNS 18.2 ps
    views: FF setup WNS 178.7 ps, hold WNS 10.2 ps

The finish stage, with port drivers, had +38.2 ps of setup at SS and +31.8 ps of hold at SS. Hold at SS is
11 ps lower here, on a path from the port ``wr_ready``, which has no driver in these sessions.

The table shows a few arcs, read from the views at a clock slew of 20 ps, an input slew of 20 ps and a load of
10 fF. Clock-to-output is the late arc and counts the partition's clock tree. Setup and hold are the worse of
rise and fall, and a negative setup means that data may arrive after the edge at ``clk``.

==================================  ========  ========  ========
Arc (ps)                            SS        TT        FF
==================================  ========  ========  ========
``clk`` to ``req_ready``            499.4     357.2     276.7
``clk`` to ``wr_valid``             503.1     372.6     297.8
``clk`` to ``rd_addr[0]``           519.4     375.9     295.6
``clk`` to ``flush_done``           576.0     408.0     311.7
Setup of ``req_valid``              77.4      34.7      12.7
Setup of ``rsp_valid``              26.9      11.6      6.2
Setup of ``rsp_data[0]``            -75.3     -77.5     -74.0
Hold of ``req_data[0]``             175.0     143.0     123.2
Clock insertion, late               311.3     234.9     191.3
Clock insertion, early              232.2     176.5     144.1
Minimum period                      933.3     692.7     571.4
==================================  ========  ========  ========

Every one of the 818 clock-to-output arcs is shorter in the FF view than in the SS view. The longest at SS is
``scan_out[11]`` (627.6 ps), and the shortest is ``wr_data[235]`` (435.8 ps).

Top synthesis against the SS view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was synthesized with the SS view in place of the fixed budgets of 0.4 and 0.6 of the period. The
figures for the fixed budgets come from a synthesis of the same RTL::

    make synth-merge CHANNEL_VIEW_LIB=build/ecc_channel/views/ecc_channel_SS.lib SYNTH_THREADS=4

=========================================  ==================  ==================
Figure                                     Fixed budgets       SS view
=========================================  ==================  ==================
Layout estimate of the clock               met by 1 ps         missed by 2 ps
Worst path of the estimate                 error counter to    ``u_channel_6/``
                                           clock gate enable   ``wr_addr[22]`` to
                                                               ``ch6_wr_addr[22]``
Cells                                      24,211              23,058
Standard cell area (um2)                   3,380.3             3,340.2
=========================================  ==================  ==================

The area with the view counts the eight partitions at 9,513.5 um2 each, which is taken off in the table. The
four worst paths of the estimate all run from a partition output through its clamp to a channel port of the
top. Times count from the clock edge at the registers.

==================================  ===============  ============  ===========  ==========
Partition pin                       Top port         Arrival (ps)  Needed (ps)  Slack (ps)
==================================  ===============  ============  ===========  ==========
``u_channel_6/wr_addr[22]``         ``ch6_wr_addr``  243.7         242.0        -1.7
``u_channel_5/rd_tag[4]``           ``ch5_rd_tag``   264.1         262.5        -1.6
``u_channel_5/rd_tag[5]``           ``ch5_rd_tag``   260.6         259.2        -1.4
``u_channel_5/rd_tag[3]``           ``ch5_rd_tag``   261.5         260.2        -1.3
==================================  ===============  ============  ===========  ==========

The partition pins are reached at 208 to 228 ps, and the clamp's AND2 takes about 36 ps.

Synthesis puts this miss within the 3% by which a layout usually differs from its estimate. The worst register
path inside the top is now +6.5 ps (``u_response.done_mask`` to ``free_slot``), and the error counters' clock
gate enables have +6.8 ps.

We also timed the paths through the ``req_ready`` pins from the same synthesis, by ideal clocks and with wires
by fan-out. In that timing the arc from ``clk`` to ``req_ready`` of ``u_channel_5`` is 154.8 ps, about the
view's arc less the partition's clock insertion. After the clamp, ``req_ready`` drives an AO21 with a fan-out
of 40 and an inverter with a fan-out of 46, whose slews reach 410 ps before layout buffers them. The worst
paths end at the load enables of the transport registers (+99.1 ps), and the NoC ingress skid registers
follow at +146.5 ps::

    u_channel_5/clk -> req_ready (ecc_channel)                 154.8
    _33458_/B -> Y (AO21x1_ASAP7_75t_SL)  fan-out 40           444.9
    _33510_/A -> Y (INVx1_ASAP7_75t_SL)   fan-out 46           691.6
    arrival at gen_channel[5].u_transport.addr[23]$_DFFE_PP_/D 840.9, required 940.0, slack 99.1

What remains
~~~~~~~~~~~~

The top floorplan still reads the abstract from placement and should move to the final one. The TT and FF
views are not yet read by anything, and hold across the boundary is not timed by synthesis, so the FF view
must be checked in the top's layout timing. The views were not compared with flat timing of the top. One
extraction serves all three corners, because the kit has only one set of extraction rules. The channel
outputs that miss the estimate by 2 ps run from the partition through the clamps straight to the top's ports,
and need a look once the top is placed.
