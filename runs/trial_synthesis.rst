Trial synthesis of ecc_channel
==============================

The channel partition was synthesized at the slow corner with the real core clock (1000 ps, 30 ps setup
uncertainty, 5% late derate) and the functional constraints, to size the tracker and the scan chains
before the floorplan is frozen. The run used 8 threads::

    make synth-channel SYNTH_THREADS=8

Synthesis reads LVT, RVT and SLVT cells together, maps every flop to ``DFFHQN`` and keeps registers as
written, so the count already includes the few percent that kept registers cost. The register files are
black boxes from their typical-only Liberty, so every path through them is an estimate.

Size against TRACKER_ENTRIES
----------------------------

Only the tracker depends on the parameter. The other variants were built from a copy of the package
with the value changed.

=================  =======  ======  ===========  =========  =====  ===============
TRACKER_ENTRIES    cells    flops   clock gates  area um2   SLVT   slack by estimate
=================  =======  ======  ===========  =========  =====  ===============
40                 33,115   11,413  180          6,981.0    7.7%   1 ps
48                 33,867   11,661  188          7,128.1    7.5%   1 ps
56                 34,735   11,909  196          7,285.2    7.8%   5 ps
64 (RTL as is)     35,394   12,157  204          7,426.2    7.8%   1 ps
=================  =======  ======  ===========  =========  =====  ===============

Each entry costs about 95 cells, so no value in the range comes near the planned 25,000. Most of the
partition is the write queue, the tracker entries, the coalescer state, the read-modify-write registers
and the inverters that ``DFFHQN`` needs on every flop that is read as Q. The area includes the six register files (1,421.8 um2).

The cells at 64 entries, by kind:

===================  ======
Kind                 Cells
===================  ======
flops                12,157
clock gates          204 (151 in the RTL, 53 inferred)
logic                15,562
adders               369
buffers, inverters   7,094
ties                 2
register files       6
===================  ======

Of the 35,388 standard cells, 3,328 are LVT, 29,290 RVT and 2,770 SLVT (7.8%, against the 32% limit).

Worst paths
-----------

Synthesis trades all spare time for area, so the slack sits near zero on every variant. These paths set it
at 64 entries, by the layout estimate of synthesis (ideal clock, 30 ps uncertainty):

====================================  =====================================  =====  ==========
Start                                 End                                    Cells  Slack (ps)
====================================  =====================================  =====  ==========
``u_egress.response_tag[3]``          ``u_coalescer.correction1_override``   19     0.5
``u_coalescer.slot_dirty[9][9]``      ``u_coalescer.code_write_addr[23]``    27     11.0
``u_ingress.head_addr[5]``            ``u_coalescer.line_refs[4][6]``        24     11.6
``u_egress.wr_valid``                 port ``wr_valid``                      1      19.3
====================================  =====================================  =====  ==========

The first is the coalescer's correction read, which checks the code slot of a response against the write of
the same cycle and against the slot-valid bits. The second is the write-back line choice followed by the
26-bit code-half address sum. Both are close enough that placement will decide them, and both are
candidates for a register stage if the first placement misses. The south outputs leave the egress
registers with little to spare only because the estimate charges the 600 ps budget with a whole clock
tree, which sign-off takes back through the mean clock arrival.

The plain timing report, which leaves wide nets unbuffered, shows -1180 ps into the mask pins of
``u_merge_state`` from ``u_tracker.p1_alloc``. That net fans out to 64 loads and is buffered in layout, so
the figure is not a real miss.

The constraints passed the early sign-off check on this netlist, once the partition's port budgets were
given to it::

    PASS  exceptions   3 of 3 items passed, 60 s
    PASS  constrained  19 of 19 items passed, 60 s
    PASS  sdc          20 of 20 items passed, 61 s

Choices
-------

TRACKER_ENTRIES
    The parameter stays at 64. The rule of the plan (nearest 25,000 cells) would pick 40 (33,115 cells),
    but no value in the range comes near 25,000, and the partial-write rate is entries divided by the read
    round trip. At 40 entries the rate is 0.40 granules per cycle at the bench's 100-cycle round trip,
    below the 0.64 that the specification's goal holds, for a saving of only 2,300 cells (7%). The size
    estimate is revised instead, and the outline follows the first placement's cell area.

Scan chains
    One chain for every 230 flops, rounded up: 50 chains at 40 entries (11,413 flops, at most 229 a
    chain), or 53 at 64 entries (12,157 flops, at most 230 a chain).

Not checked
-----------

Hold is not timed by synthesis. The 64-entry netlist was proved equal to the RTL (``make equiv-channel``);
the other variants were not. The RTL was still changing while this was run, so the figures belong to the
sources at the time of the run and are estimates until the first placement.
