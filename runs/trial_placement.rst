Trial placement of ecc_channel
==============================

The partition went through the layout flow up to a legal placement, first in a trial outline to measure
its cell area and then in the outline derived from that measurement. Both runs used 8 threads::

    make place-channel LAYOUT_THREADS=8 CORE_SITES=1200 CORE_ROWS=937
    make place-channel LAYOUT_THREADS=8

Timing is at SS with the functional constraints: 5% OCV (10% on the register files), 30 ps setup
uncertainty, ideal clocks and wires estimated from the placement. The register files have a typical-only
Liberty view, so every figure on a path through them is an estimate. The floorplan stage took 3 s and the
placement stage 17 s.

Outline
-------

The first placement ran on the first full netlist (35,394 cells, 12,157 flops) in a trial core of
64.80 x 252.99 um (1200 sites by 937 rows). After timing-driven placement and electrical repair it held
7,125.5 um2 of standard cells, buffers included, and 78.9 um2 of taps, which is 0.48% of the core. The
pins then took every second track, and the chains were left at 380 flops for the measurement.

The plan counts utilization as standard-cell area (taps included) over the core less the macros, which
take 1,451.3 um2. For 54% the core area A must satisfy

    7,125.5 + 0.0048 A = 0.54 (A - 1,451.3),  so A = 14,779 um2.

The shape comes from the top. Eight partitions of width w stand in a row with seven channels of 9.936 um
and 5.184 um at each end, and the strips add 45.36 um to the height h. A 2:1 die then needs
8w + 79.92 = 2 (h + 45.36), that is h = 4w - 5.4. With the core 0.432 um narrower and 0.54 um lower than
the partition, this gives w = 61.7 um. We round the width so that the partition is a whole number of
0.432 um steps, where sites and the M3 and M5 tracks repeat together, and take whole rows:

=====================  ===========================
Item                   Size
=====================  ===========================
Core                   1136 sites x 893 rows, 61.344 x 241.11 um (14,790.7 um2)
Partition              61.776 x 241.65 um
Top die                574.13 x 287.01 um, 2.00:1
Channels               9.936 um
=====================  ===========================

Pins
----

The south edge carries 617 pins and the north edge 464 (with 53 scan chains). Pins go on M3 and M5 at
every fourth track, so three tracks in four stay free for the wires that leave them. That is one pin per
0.144 um on M3 and one per 0.192 um on M5, 12.15 pins per um together, so the south pins need 50.8 um of
the 59.8 um left between the corner margins. They fit without widening the partition. The placer put
355 of them on M3 and 262 on M5, between x = 3.0 and 60.7 um.

Results
-------

========================  =================  ==================  ==================
Figure                    Trial outline      Final outline       Final outline
========================  =================  ==================  ==================
Netlist                   first (32 chains)  first (32 chains)   current (53 chains)
Netlist cells             35,394             35,394              36,144
Placed cells              38,560             38,572              39,465
Cell area (um2)           7,125.5            7,122.8             7,191.7
Utilization               48.2%              54.0%               54.5%
Setup WNS at SS (ps)      -220.8             -156.1              -301.6
Setup TNS at SS (ps)      -11,409.0          -7,623.6            -59,592.9
Hold WNS at FF (ps)       -7.3               -11.1               -7.7
========================  =================  ==================  ==================

Hold is with ideal clocks and only shows the short scan paths, so it says little before the clock tree.
The current netlist came from the same synthesis script on the sources with 53 scan chains, which also
carried a change to the coalescer's write-back.

The current placement, by kind:

===========  ======  =========
Kind         Cells   Area um2
===========  ======  =========
scan flops   12,172  4,437.0
clock gates  217     56.9
buffers      1,392   131.6
inverters    9,369   447.3
ties         71      3.1
logic        16,244  2,115.8
taps         2,574   75.1
macros       6       1,451.3
===========  ======  =========

Of the standard cells 74.7% are RVT, 14.0% LVT and 11.3% SLVT. The floorplan check passes on it
(``make check-floorplan``), with 12,172 flops on 53 chains of at most 230. The placement picture is
``build/ecc_channel/place/placed.png``. It shows the flops in data-flow order from north to south: ingress
at the top, then the tracker between the merge-buffer columns, the RMW path in the middle, the
coalescer, order tracker and encoder below, and the egress along the south edge.

Worst paths
-----------

Of 405 failing endpoints, 348 are in the coalescer::

    u_coalescer.u_code_lines.u_macro/ren_in (fakeregfile_128x64)  920.00 1221.61 -301.61 (VIOLATED)
    u_coalescer.code_write_addr[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  934.59 1228.95 -294.37 (VIOLATED)
    u_coalescer.writeback_word[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  930.12 1208.59 -278.47 (VIOLATED)

Of these, 337 start at ``cfg_fold_window`` and 18 at ``cfg_code_base``. The worst path into each group
of registers, with its delay split into logic and wire:

====================================  =========================  ==========  =========  ========
End                                   Start                      Slack (ps)  Logic ps   Wire ps
====================================  =========================  ==========  =========  ========
code-line macro ``ren_in``            ``cfg_fold_window``        -301.6      779        96
``u_coalescer.code_write_addr``       ``cfg_fold_window``        -294.4      783        67
``u_egress.wr_addr``                  ``cfg_code_base``          -209.7      761        65
``u_coalescer.slot_dirty``            ``cfg_fold_window``        -209.0      674        78
``u_order.straight_addr``             ``cfg_code_base``          -203.2      739        63
``u_order.candidate_addr``            ``u_order.read_read_ptr``  -145.6      871        112
``u_order.read_count``                ``rd_ready``               -57.6       310        63
``u_rmw.r2_uncorrectable``            ``u_rmw.r1_read_data``     -39.9       811        75
====================================  =========================  ==========  =========  ========

What limits timing
------------------

Logic depth in the RTL limits the placed timing, not wires or the floorplan. Wires take 60 to 110 ps on
the failing paths. The register-file read paths have 600 ps to spare and every output at least 70 ps.

The worst of it is the coalescer's write-back choice. A line is eligible when a half of it is dirty and
ready and its age has reached ``cfg_fold_window`` (or on ``flush``, or as a victim). A round robin picks
one of the 16 lines, and the engine reads its first word in the cycle it starts, so the same cycle also
looks up the chosen line's dirty slots and forms the macro's read enable, the strobes, the slot-dirty
updates, several clock-gate enables and the code-half address (``cfg_code_base`` plus the line tag).
That is about 780 ps of logic behind an input budget of 300 ps. With ``cfg_*`` and ``flush`` taken as
register outputs (60 ps), the chain from ``slot_dirty`` alone still misses by 192 ps, because the choice
and the read take about 1,050 ps over 33 cells. The fix is in the RTL: register the configuration inputs
at the partition boundary (they are static in operation) and let the engine read its first word in the
cycle after the choice. The code-half address adds of ``u_egress`` and ``u_order`` also need the
configuration registered.

Behind those come the order tracker's candidate address from its read pointer (870 ps of logic), the
channel ready inputs into the read and credit counters (about 300 ps of logic behind a 600 ps budget)
and the R2 syndrome decode. Repair by sizing and buffering, which the placement stage does not run, took
the current netlist only to -209 ps in a trial on the same database, so it cannot stand in for the RTL
fix. On the first netlist the same repair reached -75 ps, and its worst register-to-register path was
-99 ps.

The incoming address shows the known fan-out risk. ``u_ingress.head_addr`` reaches the order tracker and
the coalescer's line references, about 115 um further south, through 200 to 260 ps of buffers. These
paths are within 13 ps of closing here, but they will move with the clock tree.

Not checked
-----------

Clock tree, hold repair, global routing (so no overflow figure), DRC and IR were not run. The early
sign-off check on the placed DEF passed (lock, taps, exceptions, constrained endpoints and the SDC in both
modes), with 12.5 um as the farthest any cell stands from a tap.

The first netlist had only 32 scan ports for 12,157 flops, so its chains held 380 flops and the floorplan
check failed on all of them. The flow stitches such chains with a warning so that placement can go on,
and the check holds the limit.

The top floorplan reached a database with the partition's abstract and a top netlist synthesized with the
partitions as black boxes. Its power grid is a later step. So far it has the supply nets, the VDD_SW
region over partitions 4 to 7 and the table of 66 bump sites (33 VSS, 24 VDD_AO, 9 VDD_SW).
